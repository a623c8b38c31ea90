mut-r4: survivors of release 1.5's mutant checks
================================================

The mutant checks were run on the final RTL of release 1.5, with every new
clock gate also opened while its domain is in reset. Both levels pass their
bars::

    signoff run signoff/vdet_engine.toml --only mutants
    signoff run signoff/vdet.toml --only mutants

    vdet_engine  all 90 % (at least 85), 27 of 30 caught (1 others proved equivalent)
    vdet_engine  control 95 % (at least 70), 19 of 20 caught (1 others proved equivalent)
    vdet         all 90 % (at least 85), 27 of 30 caught (2 others proved equivalent, 4 set aside)
    vdet         control 75 % (at least 70), 15 of 20 caught (1 others proved equivalent, 1 set aside)

========  =====  ======  ===================================================================
level     draw   mutant  change
========  =====  ======  ===================================================================
engine    all    1       the norm unit's ``active`` stays set after its result
engine    all    4       ``g_lane[12].u_lane.g_bank[7].entry`` of the sweep never reset
engine    all    18      ``u_cascade.field_valid`` never reset
engine    ctrl   102     ``req_row[1]`` inverted in the resampler's hold branch
vdet      all    6       bit 1 of ``upd_col + 1`` stuck at 0 in the shadow search's ``row_length``
vdet      all    10      ``in_count[7]`` stuck at 0 in the result merge's ``in_pop``
vdet      all    17      ``u_engine2.u_rst_sync.stage`` never reset
vdet      ctrl   91      condition of ``bin_j``'s update in ``u_engine2.u_resampler`` inverted
vdet      ctrl   93      ``u_line_store.write_valid`` never reset
vdet      ctrl   102     ``u_engine0.u_cascade.u_norm.phase`` never reset
vdet      ctrl   105     ``start`` stuck at 1 in the norm unit's clock-gate enable
vdet      ctrl   109     ``axi_wstrb[0]`` stuck at 1 in the byte merge of ``cascade_hi``
========  =====  ======  ===================================================================

The first draw of release 1.5's RTL, before the gates were opened in reset,
had the same survivors under other numbers. Engine 17 is now 18, engine 101
is now 102 and top 16 is now 17. Its top 24 (``count[10]`` stuck at 0 in
``low_full`` of the dispatcher's proposed count) is no longer drawn, and
the dispatcher's check for it stays. Top 105 and 109 are new in this draw.
Top 105 is the mutant that run mut-r2 listed as top 109. Engine 4 and top 6
are new in release 1.5. The older numbers of the other survivors are given
in run mut-r2.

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

Top 93 lets a word write that is due when the reset falls go ahead with the
reset address and data, which writes zeros to word 0 of slot 0. In
functional mode the synchronized core reset falls just after an edge, so a
word end sampled at that edge is enough. No bench reaches it.

Top 109 writes byte 0 of CASCADE_HI (0x48) whatever its strobe. A write to
that register starts a commit, so the top-level testbench and the register
bench's random traffic write it only with all four strobes. The other
registers share the merge but have their own copy in the netlist, and the
mutant breaks only this one.

Engine 4 is equivalent. The bank is a ring of 14 entries with a select
that resets to entry 0 and steps with every rotate, and the first 14
rotates after a reset fall in row 0 of the first sweep, whose 16 groups all
start with ``acc_clear``. An entry is read before its first write only at
the rotate that writes it, the value goes to the head alone, and in the
next cycle the head takes a sum in which it is replaced by zero, while
``total`` is not clocked. The proof ``bank_read_cleared`` checks this
sequence on the RTL of the sweep (see Proofs). Every lane and entry shares
the select and the clocks, so the proof covers a lost reset of any entry.

Top 105 is equivalent. It keeps the norm unit's data clock running, and the
extra edges come only while the unit is idle. ``phase`` is then 0, because
it resets to 0 and wraps from 15 to 0 as ``active`` falls, so the idle
edges take a root step that changes ``radicand``, ``remainder`` and
``root`` alone. ``norm`` is written only in phase 15, the next ``start``
loads ``mean`` and ``ex2``, and phase 2 clears the three root registers
before phase 3 reads them. The proof ``norm_gate_open`` of run mut-r2 covers
this mutant, and ``cascade_norm.sv`` has not changed since.

Tests
-----

Five unit benches gained a check, each shown to fail with its mutant
applied to a scratch copy of the RTL and to pass on the RTL, with seeds 1,
2 and 3 in the simulator:

======================  ==================================================  =============  ===========
bench                   check                                               mutant         with mutant
======================  ==================================================  =============  ===========
``shadow_search``       runs under the last two columns of a short row,     top 6          FAIL
                        and one column past it, for 8 lengths with bit 1
``result_merge``        two records held behind a full port, every last     top 10         FAIL
                        engine and every holder
``dispatcher``          65,616 proposals into a full queue, so that the     top 24 (first  FAIL
                        proposed and dropped counts carry                   draw)
``line_store``          reset in the cycle after a word end, then word 0    top 93         FAIL
                        of slots 0 to 3 read back
``axi_regs``            a commit of CASCADE_HI with each of the 16 strobe   top 109        FAIL
                        patterns, then the engines' copy and a read-back
======================  ==================================================  =============  ===========

The mutant runs failed with::

    shadow_search: 3860129000: unexpected box y 11 x0 24 w 12
    result_merge_tb: ERROR at cycle 17827: engine 3: 1965 records sent, 1963 received
    dispatcher_tb: ERROR at cycle 66954: 80 boxes proposed and 65600 dropped in the flood, expected 65616 and 65600
    line_store_tb: ERROR at cycle 52991: engine 0: data 0000000000000000, expected f7f88d969bacb1ba
    axi_regs_tb: ERROR at 49000 ns: strobes 0000: engine 0 holds a5a5a57f00000006, expected a5a5a5a500000006

The mutants of top 6, 10 and 93 were applied again to the final RTL, and
their benches fail with the same first lines. The dispatcher's check was
made on the first draw's RTL only, with its mutant applied to
``u_proposed`` alone. The same edit in every event counter also fails the
result merge's older check of a counter across its carry. The register
bench's mutant was also run in Verilator, where it fails with all three
seeds.

Proofs
------

The proofs were run again on the final RTL, where every edit still matches
exactly once:

======================  ==================  =================  ======  ======
proof                   mutant              engine             result  time
======================  ==================  =================  ======  ======
norm_active             engine 1            smtbmc yices, k=4  PASS    71 s
field_valid_reset       engine 18           smtbmc yices, k=4  PASS    43 s
a_minus_reset           run mut-r2          smtbmc yices, k=4  PASS    47 s
running_kept            run mut-r2          smtbmc yices, k=4  PASS    49 s
req_row_flip            engine 102          smtbmc yices, k=4  PASS    47 s
bank_read_cleared       engine 4            smtbmc yices, k=6  PASS    1 s
bin_j_inverted          top 91              smtbmc yices, k=4  PASS    35 s
sync_reset              top 17              abc pdr            PASS    0 s
norm_phase_reset        top 102             abc pdr            PASS    328 s
norm_gate_open          top 105             abc pdr            PASS    424 s
norm_ready_lost         check               abc pdr            FAIL    2 s
sync_reset_test_mode    top 17, clear free  abc pdr            FAIL    1 s
merge_count_bit         top 10              abc bmc3, 30       FAIL    77 s
bank_never_written      check               smtbmc yices, 200  FAIL    18 s
======================  ==================  =================  ======  ======

The last four must fail and do. ``norm_ready_lost`` and
``bank_never_written`` show that their miters can fail (the latter at step
171, the first rotate of row 1), ``sync_reset_test_mode`` limits top 17 to
functional mode, and ``merge_count_bit`` shows that top 10 changes the
result merge's ports. ``norm_gate_open`` ran in a call of its own with
``--timeout 1200``, beside a second call that ran the others two at a time
with ``--timeout 900``.

Engine 4 has no miter. ``bank_read_cleared`` checks the sweep's RTL
alone (16 lanes, functional mode, a start only while idle) with a monitor
of the entries written since reset, and asserts that a rotate which reads
an unwritten entry is followed by a cycle with ``acc_clear`` and
``acc_on`` set and ``acc_rotate`` clear. The induction is strengthened for
the first turn of the ring: the select and the written entries follow the
count of rotates, the sweep stays in row 0 with nothing in the readout
pipeline, and each rotate follows the offset by one cycle.
``bank_never_written`` is the same check with a monitor that never sees a
write, and its failure shows that the assumptions let the sweep run.

Results
-------

======  ======  ===================================================================
level   mutant  verdict
======  ======  ===================================================================
engine  1       equivalent (``norm_active``)
engine  4       equivalent (``bank_read_cleared``)
engine  18      equivalent (``field_valid_reset``)
engine  102     equivalent (``req_row_flip``)
vdet    6       caught by the shadow search's bench
vdet    10      caught by the result merge's bench
vdet    17      equivalent in functional mode (``sync_reset``)
vdet    91      equivalent (``bin_j_inverted``)
vdet    93      caught by the line store's bench
vdet    102     equivalent (``norm_phase_reset``)
vdet    105     equivalent (``norm_gate_open``)
vdet    109     caught by the register bench
======  ======  ===================================================================

``make -f tests/unit/back.mk`` passes after the register bench's change.

Open
----

- The sign-off's mutant check runs the top-level testbench only, so its
  counts do not change, and it was not run again. The mutants caught here
  still survive there.
- Top 10 changes the result merge's ports, but whether the top can hold
  engine 3's records that way is still not settled (run mut-r2).
- Top 93 is caught at the line store's ports. At the top the zeros can only
  reach a record through a box that reads word 0 of slot 0 before a row of
  8 or more pixels rewrites it after the reset, and no bench does that.
- The dispatcher's check was not repeated with its mutant on the final
  RTL, and only the register bench's mutant was run in Verilator.
