run,date,level,stage reached,WNS ns,TNS ns,hold WNS ns,overflow,DRC count,cell area um2,note
eng-r1,2026-12-22,vdet_engine,final,0.444,0.000,0.026,0,0,,first routed layout; electrical failed on 30 ports without a buffer
eng-r2,2026-12-22,vdet_engine,final,0.489,0.000,0.058,0,0,,port buffers at the resize stage; slack and electrical pass
eng-r3,2026-12-22,vdet_engine,signoff,0.489,0.000,0.058,0,0,742530,whole sign-off: layout and decks pass; bench and sdc failed on configuration; record needs --record
eng-r4,2026-12-23,vdet_engine,signoff,0.489,0.000,0.108,0,0,748999,routed-layout repair to 0.1 ns hold (889 hold cells); whole sign-off with --record: 25 checks pass; design gatesim and mutants open outside the layout
