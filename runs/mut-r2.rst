mut-r2: survivors of both levels' mutant checks, tests and proofs
=================================================================

The mutant runs of rel-2's sources, repeated with the bench of that release,
left these survivors::

    signoff run signoff/vdet.toml -j 4 --only lock,design,bench,mutants --out build/signoff/mut.vdet
    signoff run signoff/vdet_engine.toml -j 4 --only lock,design,bench,mutants --out build/signoff/mut.vdet_engine

========  =====  ==========================================================================
level     draw   survivor
========  =====  ==========================================================================
vdet      all    16: ``u_engine2.u_rst_sync.stage`` never reset
vdet      all    23: bit 0 of the upper half of ``u_result_merge.u_records.count`` stuck at 0
vdet      all    33: ``in_count[7]`` stuck at 0 in the round-robin of ``u_result_merge``
vdet      ctrl   91: condition of ``bin_j``'s update in ``u_engine2.u_resampler`` inverted
vdet      ctrl   94: ``u_line_store.write_valid`` never reset
vdet      ctrl   101: ``u_dispatcher.u_dropped`` event stuck at 0 in the logic of ``low_full``
vdet      ctrl   107: ``u_engine0.u_cascade.u_norm.phase`` never reset
vdet      ctrl   108: ``u_dispatcher.head_measured`` never reset
vdet      ctrl   109: ``start`` stuck at 1 in the norm unit's clock-gate enable
engine    all    1: the norm unit's ``active`` stays set after its result
engine    all    15: ``u_cascade.field_valid`` never reset
engine    all    26: ``u_cascade.a_minus`` never reset
engine    all    30: ``decide_final`` stuck at 0 in the logic of ``u_cascade.running``
engine    ctrl   101: ``req_row[1]`` inverted in the resampler's hold branch
engine    ctrl   103: ``test_mode`` stuck at 0 in the reset selection of sweep lane 0
========  =====  ==========================================================================

Cause
-----

Mutant 108 leaves ``head_measured`` set through the reset, because every
mutant run starts from all ones and the register holds while the rest of the
head logic is reset. The first box after the reset is then judged with the
reset values of its age and lead, so it is dispatched before its shadow row
is complete. The record stays correct, because the engine reads the box's
own words long after they are written, and no run checked when a record
leaves.

Mutant 103 (partition) gives sweep lane 0 the synchronized reset while the
rest of the engine takes ``core_rst_n`` directly, as test mode demands. The
axi run pulsed the resets in test mode only with nothing in flight.

Tests
-----

The bench now checks every record against the time its shadow row was
complete. The Interface specification lets a box be dispatched only once its
row is complete at the line store (its pixel 319, or a later line start), and
the sweep then takes 2,048 core cycles, so a record that leaves earlier
than that after the row's pixel 319 (or its last pixel, for a short row) was
presented fails the run. The pixel source keeps the time and the play of
every entry it presents, so that a frame streamed again is judged by its own
play. The smallest margin seen in any run is 2,712 cycles. With mutant 108
the first record of the enable run fails::

    vdet_tb: error: record of frame 1 y 11 x0 29 left 1648 core cycles after its row was complete

The axi run now ends with a core reset pulse of a quarter cycle in test mode,
with ``scan_en`` low, while an engine loads the first box of the resets case.
The same rows are then streamed again, and the record must match the model
and the counters must read what the frame gives. The design's assertions are
held off for 8 cycles around the pulse, because their ``$past`` terms look
back across a reset that no clock edge samples. With mutant 103 lane 0 keeps
the sums of the cut box::

    got  frame 1 y 11 x0 29 w 12 vehicle 1 pass 1 stages 6 axis 26 k 0 score 144
    want frame 1 y 11 x0 29 w 12 vehicle 1 pass 1 stages 6 axis 21 k 0 score 456

Both were checked against each level's mutated model, built with the new
bench from the mutant run's files (mutant 108 in run enable, 103 in run axi),
and the unmutated model passed the same runs.

Proofs
------

Every proof runs with::

    python3 tests/proofs/run_proofs.py

The script builds each mutant as a copy of its RTL module with one textual
edit, which must match exactly once, and proves the copy equal to the RTL at
the module's ports in every cycle from a reset, with SymbiYosys. The clock is
the solver's step, the clock gates are the kit cell's latch and AND, and the
memories' read data are free inputs that both copies share. The RTL's own
assertions are taken out of both copies, as the mutant check does. The norm
unit and the resampler are proved in functional mode (``test_en`` low, as the
check holds ``scan_en``). The cascade and resampler proofs strengthen the
induction with the equality of every register and with the few relations that
the mutant leaves. A lost reset is modelled as a flop that keeps its
next-state logic and is clocked in reset. To run one proof alone, give its
name::

    python3 tests/proofs/run_proofs.py norm_active

Engine 1 keeps the norm unit active after its result, so the copy repeats the
square, the spread and the 12 root steps from the same mean and ``ex2`` until
the next start, and writes the same ``norm`` at each FINISH. Its induction
stalled before because it tied the root to its radicand by squares. The miter
now records the RTL's root state (``radicand``, ``remainder``, ``root``) in
each of phases 3 to 15 of its last round and proves that the recorded states
follow each other by one root step. The repeating copy is then matched to the
record phase by phase, and ``norm`` to the recorded root of phase 15. No
multiplier of the root takes part, and k-induction ends at 4 steps.

Engine 101 flips bit 1 of ``req_row`` whenever a row's source slot is
found, so the copy counts the rows of each group of four as 2, 1, 0, 3. The
slot comes from ``req_acc``, which is unchanged, and only bit 5 of
``req_row`` is read, which is set after the same 32 rows, so the requests are
those of the RTL. The proof holds the copy's ``req_row`` to the RTL's with bit
1 inverted exactly when ``req_slot_ready`` differs from bit 0.

Top 91 is built as the mutant check builds it. Its netlist inverts the select
of ``bin_j``'s multiplexer alone (``bin_valid``, ``bin_k``,
``bin_first_row`` and the bins keep the condition), so the copy loads
``bin_j`` in every cycle but those of an odd row's pair. The pair that comes
before an odd row's pair is the last of the even row above it, or a gap that
still holds the odd row, and both have the same ``pair_row[4:1]``. The proof
carries this through the walk, the pixel stage and the pair stage, with
``bin_j`` equal whenever ``bin_valid`` is set.

A copy that instead inverts the whole block (the bins, ``bin_k`` and
``bin_first_row`` as well) is not equivalent, and the miter shows it. With the
strengthening, its induction fails at step 3 on ``bin_first_row``. With the
port check alone, a fixed box (``x0`` 0, ``w`` 8) and the line store
answering each request a cycle later, BMC with smtbmc yices found in 181 s
that the first integral write (step 57) goes to ``ia_addr`` 15 with
``0x640032`` instead of 0 with ``0x58002c``. PDR on the same check with free
inputs gave no answer in 13 minutes and was stopped.

Top 16 removes the reset of engine 2's first reset synchronizer. In functional
mode (``test_mode`` low) the engine ties that synchronizer's clear high and
feeds ``core_rst_n`` to it as data, so the RTL never resets it either. The
proof ``sync_reset`` holds the clear high at ``vd_sync``'s ports and starts
both copies from one power-up state, as the mutant check starts both from all
ones. In test mode the clear follows ``core_rst_n``, and with the clear free
the copies differ one step after the clear falls (``sync_reset_test_mode``).
The engine's reset is then ``core_rst_n`` itself, though, and the
synchronizer's output reaches only the hold stages, whose output is not
selected. A difference can only show after ``test_mode`` falls while the
engine is clocked, and the specification makes ``test_mode`` static.

Top 33 is not equivalent at ``result_merge``'s ports. Its netlist breaks bit
7 of the multiplexer of step 4 alone, whose select is ``last_engine`` itself,
so the round-robin misses engine 3 only when engine 3 was served last, holds
two records and no other engine holds one. The RTL then takes engine 3's first record, and the
copy takes none until another engine sends a record. ``merge_count_bit``
shows it at ``result_merge``'s ports, with each engine modelled by its two
record credits and each record holding its engine's number. BMC (abc bmc3)
found at step 21 that ``rec_credit[3]`` pulses in the RTL alone::

    failed assertion merge_miter._witness_.check_787 at merge_miter.sv:92.5-92.51 step 21

With free record data, BMC with smtbmc yices reached step 17 in 42 s and then
spent over a minute on one step, PDR ran about 2 minutes without an answer,
and abc bmc3 took 62 s to reach step 18. All three were stopped.

In the trace the output FIFO fills and the merge register takes a record of
engine 3. Engine 3 then sends two more and the other engines none. When the
merge register next moves into the FIFO, the RTL refills it from engine 3 and
the copy leaves it empty. At the top this would hold engine 3's other two
records until the next record of another engine, or for good if none comes,
so ``res_valid`` and ``res_data`` would differ. The Interface specification leaves the order between engines
open, but it gives every dispatched box exactly one record and sets no limit
on how long ``res_ready`` may stay low.

Whether the top can get there is not settled. Engine 3 must hold three
records (two in its FIFO and one in its own buffer) while the port is held
and no other engine holds one. An engine finishes at most one box in 2,048
cycles (its sweep), so the port must stay blocked for about two box times
with no record from engines 0 to 2. The dispatcher gives engine 3 a box
right after another of its own only when engines 0 to 2 have no task credit.
An engine without a credit is loading or holding a box, whose record then
comes within that window, unless a load from idle lasts longer than about
2,000 cycles. Such a load issues at most 32 rows of 9 words, 288 requests,
against four line-store credits that return as each request leaves the FIFO,
so it should take well under 1,000 cycles. The Interface specification
bounds it only at 3,000 cycles from dispatch to the last request, though.
These sums were made by hand from the RTL and the specification's engine
schedule, with races of a few cycles left out, and no top-level trace or
proof was made. No existing run can show the mutant. The backpressure run
holds the port while all four engines are loaded and then takes a record in
every cycle, so the merge register is free in every cycle of the drain. The
other runs drop ``res_ready`` only at random (it is high 50 % to 100 % of the
cycles) while records come about 500 cycles apart, so their output FIFO is
not expected to fill.

======================  ============================  =================  =========  ======
proof                   mutant                        engine             result     time
======================  ============================  =================  =========  ======
norm_active             engine 1                      smtbmc yices, k=4  PASS       56 s
norm_phase_reset        vdet 107                      abc pdr            PASS       262 s
norm_gate_open          vdet 109                      abc pdr            PASS       286 s
field_valid_reset       engine 15                     smtbmc yices, k=4  PASS       35 s
a_minus_reset           engine 26                     smtbmc yices, k=4  PASS       57 s
running_kept            engine 30                     smtbmc yices, k=4  PASS       37 s
req_row_flip            engine 101                    smtbmc yices, k=4  PASS       85 s
bin_j_inverted          vdet 91                       smtbmc yices, k=4  PASS       59 s
sync_reset              vdet 16                       abc pdr            PASS       0 s
norm_ready_lost         ``ready`` never set (check)   abc pdr            FAIL       2 s
sync_reset_test_mode    vdet 16, clear free           abc pdr            FAIL       1 s
merge_count_bit         vdet 33                       abc bmc3, 30       FAIL       61 s
======================  ============================  =================  =========  ======

The times are from one run of the whole script with two proofs at a time, on
the shared machine, which ended with ``proofs: 12 of 12 as expected`` and
exit status 0. Run alone, ``norm_active`` took 52 s and the two resampler
proofs 63 s and 65 s side by side.

``norm_ready_lost`` is the failing case that every run of the script
expects: a copy whose ``ready`` is never set must give a counterexample (step
33). ``sync_reset_test_mode`` and ``merge_count_bit`` must fail as well, the
first because it drops the functional-mode assumption of ``sync_reset``, the
second because mutant 33 is not equivalent. The resampler's miter was seen to
fail on the copy that inverts the whole bin block, which the script does not
run. On the way, the first cascade proofs failed their induction until ``running == busy`` and the
fetch-pipeline relations were added, and a k-induction of the norm unit at 72
steps ran 20 minutes without a result. Before the recorded round,
``norm_active`` did not end: PDR ran 17 minutes, and the k-induction with the
root's step relation ran 25 minutes, both without an answer. A proof that
times out or ends undecided counts as wrong, and the script then exits with
status 1. With ``--timeout 10``, ``norm_phase_reset`` gave::

    proofs: norm_phase_reset: ERROR in 10 s, WRONG
    proofs: 0 of 1 as expected

Results
-------

::

    signoff run signoff/vdet.toml -j 4 --only lock,design,bench,mutants --out build/signoff/mut2.vdet
    signoff run signoff/vdet_engine.toml -j 4 --only lock,design,bench,mutants --out build/signoff/mut2.vdet_engine

=================================  ===========  ===========
Figure                             rel-2        mut-r2
=================================  ===========  ===========
vdet, all (of 30)                  27 (90 %)    27 (90 %)
vdet, control (of 20)              14 (70 %)    15 (75 %)
vdet_engine, all (of 30)           26 (86.7 %)  26 (86.7 %)
vdet_engine, control (of 20)       18 (90 %)    19 (95 %)
axi run simulated                  0.27 ms      0.56 ms
all runs simulated                 15.1 ms      15.4 ms
=================================  ===========  ===========

::

    90 % (at least 85), 27 of 30 caught (4 others proved equivalent, 2 set aside)
    75 % (at least 70), 15 of 20 caught (2 others proved equivalent, 2 set aside)
    108,control,caught,"test=enable,seed=2",rtl/vdet/dispatcher.sv:116: u_dispatcher.head_measured is never reset
    86.667 % (at least 85), 26 of 30 caught (0 others proved equivalent, 1 set aside)
    95 % (at least 70), 19 of 20 caught (0 others proved equivalent)
    103,control,caught,test=axi,"rtl/vdet_engine/vdet_engine.sv:84: test_mode stuck at 0 as the condition of ...

The machine was shared with other jobs throughout, so run times are not
like for like: the sign-off bench reported 53 s for all runs before and 44 s
and 55 s after. Repeated back to back, the frames and backpressure runs
differed by less than the scatter between repeats, and the axi run grew from
1.3 s to 2.9 s. The total on an idle machine, 38.8 s at rel-2, was not
measured again and is probably near 40 s.

Open
----

Every survivor with a proof stays in the sign-off's count, where it is still a
survivor, and is listed here as proved equivalent:

========  =====  =======  ==================
level     draw   mutant   proof
========  =====  =======  ==================
vdet      all    16       sync_reset
vdet      ctrl   91       bin_j_inverted
vdet      ctrl   107      norm_phase_reset
vdet      ctrl   109      norm_gate_open
engine    all    1        norm_active
engine    all    15       field_valid_reset
engine    all    26       a_minus_reset
engine    all    30       running_kept
engine    ctrl   101      req_row_flip
========  =====  =======  ==================

- vdet 16 is proved equivalent in functional mode only (``test_mode`` low,
  which the specification holds static).
- vdet 33 changes ``result_merge``'s ports (``merge_count_bit``) but was
  neither shown nor excluded at the top. A bench case would need to hold
  ``res_ready`` while engine 3 alone holds three records, and the engine and
  dispatcher timing seems to allow that only with a load from idle of over
  2,000 cycles, which is not expected. A top-level proof or trace is still
  needed.
- vdet 94, 101 and 23 still survive. 94 acts only after a test-mode
  reset pulse that no clock edge samples, and then writes zeros to slot 0,
  word 0, which the next row rewrites before a box can read it, unless a row
  of fewer than 8 pixels leaves it, whose content the specification leaves
  open. 101 and 23 need 65,536 events.
- The top's control set is at 75 %, short of the 85 % aimed at. Of its
  survivors, 91, 107 and 109 are proved equivalent and 94 looks so, and none
  of these can be caught by a test.
- No proof was written for vdet 94.
- In the simulator only the axi and enable runs were repeated after these
  changes (both pass, ``make -f tb/bench.mk sim RUNS="axi enable"``), and the
  gate-level runs were not repeated.
