mut-r4: survivors of release 1.5's mutant checks
================================================

The mutant checks of release 1.5's RTL pass both bars, and left these
survivors::

    signoff run signoff/vdet_engine.toml --only mutants
    signoff run signoff/vdet.toml --only mutants

========  =====  ======  ===================================================================
level     draw   mutant  change
========  =====  ======  ===================================================================
engine    all    1       the norm unit's ``active`` stays set after its result
engine    all    4       ``g_lane[12].u_lane.g_bank[7].entry`` of the sweep never reset
engine    all    17      ``u_cascade.field_valid`` never reset
engine    ctrl   101     ``req_row[1]`` inverted in the resampler's hold branch
vdet      all    6       bit 1 of ``upd_col + 1`` stuck at 0 in the shadow search's ``row_length``
vdet      all    10      ``in_count[7]`` stuck at 0 in the result merge's ``in_pop``
vdet      all    16      ``u_engine2.u_rst_sync.stage`` never reset
vdet      all    24      ``count[10]`` stuck at 0 in ``low_full`` of ``u_dispatcher.u_proposed``
vdet      ctrl   91      condition of ``bin_j``'s update in ``u_engine2.u_resampler`` inverted
vdet      ctrl   93      ``u_line_store.write_valid`` never reset
vdet      ctrl   102     ``u_engine0.u_cascade.u_norm.phase`` never reset
========  =====  ======  ===================================================================

Engine 4 and top 6 are new in release 1.5. The others carry the numbers of
this draw for mutants that run mut-r2 already listed (engine 15 is now 17,
top 33 is 10, 94 is 93 and 107 is 102), and top 24 is the ``low_full``
mutant of run mut-r2's top 101 and 23, on another counter.

Cause
-----

Top 6 acts only when a row is closed short. Its stored length then loses
bit 1, so for a length with that bit set (26, 27, 30, 31 and so on) the next
row does not see the dark flags of the short row's last two columns. A
run that starts under them is proposed when it should continue the shadow
above. The shadow search's bench ends its short rows inside a long run, so
the columns before them already mark the run as continued.

Top 10 needs engine 3 to hold two records while it was served last, no
other engine holds one, and the merge register is blocked. The netlist of
the mutant run confirms that the broken multiplexer is the one whose
select is ``last_engine`` itself. The result merge's bench holds the port
with every engine sending, so engine 3 never held two records alone.

Top 24 stops the upper half of the proposed-box count at 65,536 proposals,
and top 93 lets a word write that is due when the reset falls go ahead
with the reset address and data, which writes zeros to word 0 of slot 0.
In functional mode the synchronized core reset falls just after an edge,
so a word end sampled at that edge is enough. No bench reaches either.

Engine 4 is equivalent. The bank is a ring of 14 entries with a select
that resets to entry 0 and steps with every rotate, and the first 14
rotates after a reset fall in row 0 of the first sweep, whose 16 groups all
start with ``acc_clear``. An entry is read before its first write only at
the rotate that writes it, the value goes to the head alone, and in the
next cycle the head takes a sum in which it is replaced by zero, while
``total`` is not clocked. The proof ``bank_read_cleared`` checks this
sequence on the RTL of the sweep (see Proofs). Every lane and entry shares
the select and the clocks, so the proof covers a lost reset of any entry.

Tests
-----

Four unit benches gained a check, each shown to fail with its mutant
applied to a scratch copy of the RTL and to pass on the RTL, with seeds 1,
2 and 3 in the simulator:

======================  ==================================================  ======  ===========
bench                   check                                               mutant  with mutant
======================  ==================================================  ======  ===========
``shadow_search``       runs under the last two columns of a short row,     top 6   FAIL
                        and one column past it, for 8 lengths with bit 1
``result_merge``        two records held behind a full port, every last     top 10  FAIL
                        engine and every holder
``dispatcher``          65,616 proposals into a full queue, so that the     top 24  FAIL
                        proposed and dropped counts carry
``line_store``          reset in the cycle after a word end, then word 0    top 93  FAIL
                        of slots 0 to 3 read back
======================  ==================================================  ======  ===========

The mutant runs failed with::

    shadow_search: 3860129000: unexpected box y 11 x0 24 w 12
    result_merge_tb: ERROR at cycle 17827: engine 3: 1965 records sent, 1963 received
    dispatcher_tb: ERROR at cycle 66954: 80 boxes proposed and 65600 dropped in the flood, expected 65616 and 65600
    line_store_tb: ERROR at cycle 52991: engine 0: data 0000000000000000, expected f7f88d969bacb1ba

Top 24 was applied to ``u_proposed`` alone. The same edit in every event
counter also fails the result merge's older check of a counter across its
carry.

Proofs
------

The proofs of run mut-r2 were run again on release 1.5's RTL, where every
edit still matches exactly once:

======================  ==========  =================  ======  ======
proof                   mutant      engine             result  time
======================  ==========  =================  ======  ======
norm_active             engine 1    smtbmc yices, k=4  PASS    60 s
field_valid_reset       engine 17   smtbmc yices, k=4  PASS    40 s
req_row_flip            engine 101  smtbmc yices, k=4  PASS    47 s
bin_j_inverted          top 91      smtbmc yices, k=4  PASS    62 s
sync_reset              top 16      abc pdr            PASS    0 s
norm_phase_reset        top 102     abc pdr            PASS    399 s
======================  ==========  =================  ======  ======

These ran two at a time with ``--timeout 900``.

Engine 4 has no miter. ``bank_read_cleared`` checks the sweep's RTL
alone (16 lanes, functional mode, a start only while idle) with a monitor
of the entries written since reset, and asserts that a rotate which reads
an unwritten entry is followed by a cycle with ``acc_clear`` and
``acc_on`` set and ``acc_rotate`` clear. The induction is strengthened for
the first turn of the ring: the select and the written entries follow the
count of rotates, the sweep stays in row 0 with nothing in the readout
pipeline, and each rotate follows the offset by one cycle. The script now
accepts a proof without a mutant.

==================  =================================  =================  ======  ======
proof               check                              engine             result  time
==================  =================================  =================  ======  ======
bank_read_cleared   bank reads before the first write  smtbmc yices, k=6  PASS    1 s
bank_never_written  same, monitor never sees a write   smtbmc yices, 200  FAIL    16 s
==================  =================================  =================  ======  ======

``bank_never_written`` is expected to fail, and does at step 171, the first
rotate of row 1. It shows that the assumptions let the sweep run. Before
the strengthening, PDR on the same check ran 6 minutes without a result and
was stopped, and the first three strengthened inductions failed on
invariants that hold only in the first turn, which were then limited to it.

Results
-------

======  ======  ===================================================================
level   mutant  verdict
======  ======  ===================================================================
engine  1       equivalent (``norm_active``)
engine  4       equivalent (``bank_read_cleared``)
engine  17      equivalent (``field_valid_reset``)
engine  101     equivalent (``req_row_flip``)
vdet    6       caught by the shadow search's bench
vdet    10      caught by the result merge's bench
vdet    16      equivalent in functional mode (``sync_reset``)
vdet    24      caught by the dispatcher's bench
vdet    91      equivalent (``bin_j_inverted``)
vdet    93      caught by the line store's bench
vdet    102     equivalent (``norm_phase_reset``)
======  ======  ===================================================================

``make unit`` passes.

Open
----

- The sign-off's mutant check runs the top-level testbench only, so its
  counts do not change, and it was not run again. The four mutants caught
  here still survive there.
- Top 10 changes the result merge's ports, but whether the top can hold
  engine 3's records that way is still not settled (run mut-r2).
- Top 93 is caught at the line store's ports. At the top the zeros can only
  reach a record through a box that reads word 0 of slot 0 before a row of
  8 or more pixels rewrites it after the reset, and no bench does that.
- No scratch mutant was run in Verilator, only in the simulator.
