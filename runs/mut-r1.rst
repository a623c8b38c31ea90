mut-r1: mutants of the partition, one cascade survivor closed
=============================================================

The partition's mutant check caught 25 of the 30 drawn mutants (83.3 %,
at least 85 %). The five survivors were all in the cascade::

    fail all: 83.333 % (at least 85), 25 of 30 caught (0 others proved equivalent, 1 set aside)
    survivor 1 (all): cascade_norm.sv:41: the value after 'if (phase == 4'(FINISH)) begin' stuck at 1 in 'end else if (active) begin', in the logic of u_cascade.u_norm.active
    survivor 15 (all): cascade.sv:386: u_cascade.field_valid is never reset
    survivor 16 (all): cascade.sv:504: bit 0 of a constant inverted in 'end else if (stage_total[15]) begin', in the logic of u_cascade.running
    survivor 26 (all): cascade.sv:291: u_cascade.a_minus is never reset
    survivor 30 (all): cascade.sv:513: u_cascade.decide_final stuck at 0 as the condition of 'if (decide_final) begin', in the logic of u_cascade.running

Cause
-----

Mutant 16 inverts the constant that clears ``running`` when a stage
rejects the box, not the index of the sign bit. ``busy``, ``done`` and
``pass`` still behave, so the record is right, but the entries that are
already in the tag and field pipelines go on to the decision. Their fields
are the next entry's, held because the data clock stops with ``busy``. When
that entry ends a stage, the rejected box gets a second decision and a
second ``done``, which the record unit takes as the result of the next box.
No case had a stage of one entry right after a stage that rejects, so the
extra decision always fell inside a stage and changed only ``stage_sum``.

Mutant 30 keeps ``running`` set after a box passes, and mutant 1 keeps the
norm unit stepping after its result. Neither changes an output: nothing is
fetched after the last entry, every register that the extra steps touch is
loaded again by the next ``start``, and the norm is computed again from the
same mean and square. Mutants 15 and 26 drop the reset of registers that
``start`` clears or that are rewritten on every clock edge, and nothing reads
them before that, because ``running`` and the valid bits are reset. These
four look equivalent. A proof of the cascade alone against each (the tool's
PDR on a miter of the module, 50 minutes each) ended without a result and
without a counterexample.

Fix
---

The new case ``long_stage`` (generated, with its own cascade) is streamed at
the end of the cascade_write run. Its first stage has 300 equal entries with
votes of -64 and +63, so the stage sums reach -19200 and +18900, beyond
2^14. The second stage is a single entry, which a box rejected in the first
stage must never reach. ``CASCADE_LEN`` is 317, which passes two boxes and
rejects three in the last stage. The frame is cut by a core reset while
``STATUS.busy`` is set and then streamed again, and every record is checked.
With mutant 16, 12 records leave before the reset instead of 14, the frame
after the reset never completes, and the run ends on its watchdog::

    vdet_tb: cascade_write: core reset with boxes in flight, 12 records so far (922.7 us)
    vdet_tb: error: watchdog: run still going after 2000 us at 2000000.000 ns

The commands were::

    python3 model/gen_cases.py
    signoff run signoff/vdet_engine.toml -j 4 --only mutants --out build/h_mut
    signoff run signoff/vdet_engine.toml --only bench --out build/h_bench
    signoff run signoff/vdet.toml --only bench --out build/h_bench_top

=====================================  ===========  ===========
Figure                                 before       after
=====================================  ===========  ===========
Mutants caught, all (of 30)            25 (83.3 %)  26 (86.7 %)
Mutants caught, control logic (of 20)  18 (90 %)    18 (90 %)
cascade_write simulated                0.62 ms      1.19 ms
cascade_write run (s)                  1.9          3.0
All bench runs (s)                     43.7         38.8
=====================================  ===========  ===========

::

    pass all: 86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
    pass control: 90 % (at least 70), 18 of 20 caught (0 others proved equivalent)
    16,all,caught,"test=cascade_write,seed=4",rtl/vdet_engine/cascade.sv:504: ...

The bench passed at both levels (15 of 15 items for the partition, 17 of 17
for the top). The run times are from the partition's bench, and the before
column is from its last whole sign-off, which ran beside other checks, so
the total is not a like-for-like figure.

Open
----

Mutants 1, 15, 26 and 30 still survive and are not proved equivalent. A
run from random register contents cannot be set up from the bench, which
does not reach inside the design. The gate-level runs start from random
values and all ones, and every mutant run starts from all ones.
