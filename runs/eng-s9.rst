eng-s9: the partition's sign-off in release 1.6
===============================================

The partition's RTL is that of release 1.5. Its layout was rebuilt from the
sources in a new build folder and gave the final DEF and GDS of run eng-s8
to the byte (md5 8a90626c and e437ed09), and its views are those committed.
Its bench is the top-level testbench, so the whole sign-off was run again
on the mended top RTL and the new parts of the runs::

    signoff run signoff/vdet_engine.toml --record
    SIGNOFF PASS vdet_engine: 30 passed; not applicable: frozen, levels, faults, record

It wrote the figures of run eng-s8 to ``runs/signoff.csv`` again: setup
+0.430 ns, hold +0.107 ns, 24.539 mW, 25,599 synthesized and 34,813 placed
cells. The mutant draw caught 27 of 30 (90%) and 19 of 20 in control logic
(95%), with the survivors of run mut-r4 (1, 4 and 18, and 102 in control).
The bench covers 100.0% of the partition's lines and 99.3% of its
branches (99.8% and 99.1% in release 1.5). The bench's 12 runs took 96 s.
