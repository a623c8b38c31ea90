eng-s10: the partition's sign-off in release 1.7
================================================

The partition's RTL and layout are those of release 1.6. Its final DEF and
GDS are still those of run eng-s8 (md5 8a90626c and e437ed09). Its bench is
the top-level testbench, which now holds the mended line store (run
rtl-r2) and the held_frame and short_gap parts, so the whole sign-off was
run again::

    signoff run signoff/vdet_engine.toml --record
    SIGNOFF PASS vdet_engine: 30 passed; not applicable: frozen, levels, faults, record

It took 30 minutes beside the top's layouts and wrote the figures of run
eng-s9 to ``runs/signoff.csv`` unchanged: setup +0.430 ns, hold +0.107 ns,
24.539 mW, 25,599 synthesized cells. The mutant draw caught 27 of 30 (90%)
and 19 of 20 in control logic (95%), with the survivors 1, 4 and 18, and 102
in control, as in run eng-s9. The bench covers 100.0% of the partition's
lines and 99.3% of its branches. The bench's 12 runs took 132 s against the
40 s guidance, 36 s more than in release 1.6, because the two new parts each
stream a whole frame and the machine ran a layout at the same time.
