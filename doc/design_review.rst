Design review
=============

The plan was reviewed before design work by reviewers who had only the
requirements and the plan, and again later from the requirements and the
plan as it then stood. Each row gives the failing case that was shown, its
severity, the fix now in the specification, and the test or run that covers
it. Bench runs are those of the top-level testbench (``+test=NAME``). Unit
tests are under ``tests/unit``. The rows C-1 to C-7 are the closure review of
the first routed layouts, and the last column says where a finding is still
open.

============ ======== ===================================================== ===================================================== ===========================================
finding      severity failing case                                          fix                                                   covered by
============ ======== ===================================================== ===================================================== ===========================================
DR-1         serious  A box that passes all 512 classifiers needs up to     Two corner reads a cycle (port B always, port A when  Bench run ``workload`` (all-stages-pass
                      4,096 corner-read cycles on one port, against 2,048   the builder is idle), at most 4 cycles a classifier.  boxes included, ``box_interval_cycles``
                      before its integral image is overwritten.             The builder of image n+2 waits for cascade n.         against 600); engine unit test cycles/box.
DR-2         serious  With slots from the frame row, a box at shadow row    Slots from the free-running line counter L, which     Bench run ``edges`` (row 199 box with a
                      199 reads the next frame's rows 0 to 7.               no frame start resets. Boxes above row 0 are not      back-to-back frame, box at row 0).
                                                                            proposed.
DR-3         serious  A w = 12 box dispatched mid-row reads its bottom      Dispatch only after the shadow row is completely      Bench runs ``frames`` and ``contention``;
                      word before the packer writes it.                     written, with a two-sided age window.                 dispatcher unit test.
DR-4         serious  A one-cycle core pulse is missed by axi_clk, and a    No single-cycle pulse crosses. Events cross as        Bench runs ``axi``, ``cascade_write``;
                      one-axi-cycle strobe writes a cascade entry twice.    toggles, values from holding registers.               axi_regs unit test.
DR-5         serious  An external divider puts axi_clk 0.1 to 0.2 ns late,  Phase window of plus or minus 0.2 ns stated in the    Sign-off timing of mode func (hold and
                      beyond the 50 ps hold uncertainty.                    integration notes and modelled as source latency.     setup at slow and fast corners).
DR-6         serious  A request that loses its bank is overwritten by the   Credit flow control with a 4-entry request FIFO per   Assertion in line_store (no overflow,
                      two behind it, so the resampler waits forever.        engine at the spine edge.                             6-cycle uncontended latency); bench run
                                                                                                                                  ``contention``; line_store unit test.
DR-7         serious  The partition had no scan_en or test_mode, and a      Both enter unregistered; the partition's reset        Scan shift simulation through every
                      registered boundary reset clears it on every 0        synchronizer is bypassed in test mode.                chain (own script); mode shift timing.
                      shifted.
DR-8         serious  A cascade reload during detection mixes old and new   Commits only while enable is clear and nothing is in  Bench runs ``cascade_write`` and
                      classifiers in one box.                               flight, others get SLVERR, response after all four.   ``enable``.
DR-9         serious  Four banks in a 1.1 mm spine leave about 690 tracks   Wider spine, engine-facing registers at mid-height,   Top floorplan script's cut-line report.
                      for about 840 north-south signals.                    cut-line count from the floorplan script.
DR-10        serious  Two engines and the channel fill the strip with no    About 5.2 by 1.3 mm, 15 um insets, 30 um channel,     Top floorplan script and its CI check.
                      core inset.                                           set again from the first synthesis.
DR-11        minor    SRAM input hold of 0.85 to 1.03 ns at slow misses     Hold budget at both corners, delay cells on the       Sign-off timing, hold at slow and fast.
                      by 0.6 ns.                                            macro input pins.
DR-12        minor    "Nearest 17,000 within 16 to 24" misstated the        LANES nearest 17,000 among values within 2,400        Specification, Engine schedule; cell
                      throughput floor.                                     cycles a box.                                         counts at first synthesis.
DR-13        minor    27% of sweep pairs fall outside the patch.            An edge outside the patch reads as zero.              Model self-test; sweep unit test.
DR-14        minor    floor(u w / 64) is not mirror-symmetric for 50 of 53  Sampling at pixel centres, floor((2u+1) w / 128).     Model self-test (all widths).
                      widths.
DR-15        minor    Column 320 and beyond overwrites word 0 of the next   Only columns 0 to 319 of rows 0 to 199 are written;   Bench run ``edges`` (long row, missing
                      slot.                                                 the frame gets a geometry error.                      line start).
DR-16        minor    A frame start just after a reset is dropped.          The window is stated in pix_clk edges and tested on   Bench run ``reset_min``.
                                                                            both sides.
DR-17        minor    core_rst_n drops res_valid without a handshake.       The interface states that an offered record is lost   Bench run ``resets``.
                                                                            and which reset the receiver must share.
DR-18        serious  A drop in the core cycle after the read value of      A drop after the value was taken and before the clear Unit bench ``lost_flag_tb``: one drop in
                      ``boxes lost`` was taken, and before the clear acts,  leaves the bit set: the flag keeps a second bit of    each core cycle from two before the value
                      is cleared unseen.                                    drops since the value was taken, and the clear drops  is taken to two after the clear, each
                                                                            only what the returned value showed.                  followed by a second read (486 cases); the
                                                                                                                                  model's ``boxes_lost`` with its self-test;
                                                                                                                                  bench runs ``workload`` and
                                                                                                                                  ``backpressure``, base runs since release
                                                                                                                                  1.4.
DR-19        serious  A STATUS read cut off by an AXI reset, or an AXI      The bit clears at the R handshake of a STATUS read    Unit bench ``lost_flag_tb``; the model's
                      reset alone, clears ``boxes lost``.                   that returned it set. Both toggles are blocked in     self-test; bench run ``backpressure``: an
                                                                            either domain's reset as the cascade commit is.       AXI reset with a read waiting on
                                                                                                                                  ``axi_rready`` and one while idle, each
                                                                                                                                  followed by a read that must return 1, a
                                                                                                                                  core reset, a run in test mode with
                                                                                                                                  ``scan_en`` low.
DR-20        serious  Spare flops have no clock before the tree is built,   Each spare flop's clock pin is connected before the   Spare maps of both levels (clock and chain
                      and the top has no ``axi_clk`` spares.                scan stitch, two on ``core_clk`` in each partition    of each flop); scan shift simulation, 48 of
                                                                            group, two on ``core_clk`` and one on ``axi_clk`` in  48 through all 20 chains with the spares
                                                                            each top group, each in its own tree's chain segment. (runs eng-s6, vdet-s7, eng-s7, vdet-s8);
                                                                                                                                  sign-off ``crossings`` and ``clocks``.
DR-21        serious  The change cannot be routed on Metal1 to Metal3, so a Only signal metal may change (Metal1 to Metal5, Via1  Per-layer XOR of the base and the changed
                      layer limit there cannot be met.                      to Via4), with the fewest masks as the aim; nets that GDS (``flow/xor_gds.py``, seen to fail on a
                                                                            only gain a load keep their wires; each group holds   moved cell), the splice's layer check and
                                                                            an antenna diode.                                     sign-off ``frozen`` (runs eco1-r1,
                                                                                                                                  eco1-r2); ``tests/eco1`` for the layer
                                                                                                                                  check and the splice's joints.
DR-22        serious  Hold on new paths between ``core_clk`` and            One ``sg13g2_dlygate4sd3_1`` and one                  The stage's reading of the new paths before
                      ``axi_clk`` cannot be met from the spares.            ``sg13g2_dlygate4sd1_1`` in every group; the stage    routing and ``make eco_paths`` after
                                                                            reads the new paths' minimum slack at slow and fast   routing, in both modes; in release 1.3 hold
                                                                            before routing and gives them delay cells.            +0.194 ns between the clocks at fast in
                                                                                                                                  functional mode (run eco1-r2) and +0.156 ns
                                                                                                                                  in shift mode, on a test-mode removal path
                                                                                                                                  from ``axi_rst_n`` (run rel-4).
DR-23        minor    Smaller points: the lock needs a limits file of the   A change's configuration includes a limits file of    ``signoff lock``; sign-off ``frozen`` of
                      change's own name, taken spares must keep their       its own name (``vdet_eco1``'s in release 1.3, retired ``vdet_eco1`` (placement, cells added and
                      names, the reach is short only where groups fit,      with the change in release 1.4); spares keep their    removed 0); spare maps (status ``FIRM``);
                      spares must stay put, and the change's ``rtl`` check  names; the reach is stated per area (integration      ``rtl`` and ``equiv`` of ``vdet_eco1``
                      needs the patched RTL.                                notes, section Spare cells); groups are FIRM after    against the patched synthesis (runs
                                                                            placement; a change has its own design description.   eco1-r2, rel-4).
DR-24        serious  The roll-in's RTL adds ``lost_flag.sv``, which only   Both design descriptions name ``lost_flag.sv``.       Sign-off ``lock``, ``design``, ``bench``,
                      the change's design description named, so the         ``vdet_eco1``'s configuration, limits and patches     ``mutants`` and ``coverage`` of both levels
                      partition's bench, which elaborates the whole top,    leave with the change, and the metal-only stage       after the roll-in, and the whole sign-offs
                      its gate-level runs, mutants and power would fail,    points at the next one.                               of both levels (runs eng-s7, vdet-s8).
                      and the change's locked limits needed a configuration
                      of its name.
DR-25        serious  Power goals fixed before anything is measured could   Release 1.4 measures the power by class, unit and     ``make power`` on the final layouts of both
                      be out of reach, since the coarse levers (gated sweep kind of cell on the final layouts, with gate and      levels (run power-r1); ``tests/power``,
                      banks, qualified memory enables, 50 clock gates an    memory enable duties, the sweep's toggle rates and    seen to fail on a cut instance table.
                      engine) are already in, and a goal left open fails    the energy per record, and ranks candidate fixes by
                      every release.                                        estimated saving. Release 1.5 draws its goals from
                                                                            that table.
DR-26        serious  The engines carry 138.8 of the top's 159.1 mW, so     The table gives the top's own share apart, with each  The top's own row of ``make power`` (run
                      engines that overshoot their goal would let the top   engine at its own run's power, and release 1.5 states power-r1).
                      pass with no work of its own.                         the top's own budget.
DR-27        serious  The partition catches 26 of 30 mutants against a bar  The mutant draw runs on each RTL change before it     Mutants of the roll-in's RTL before it
                      of 85%, so one new survivor fails it, and a           lands, and a survivor that changes no port needs an   landed: top 90% and 75% (27 of 30, 15 of
                      power-only mutant changes no port while the bench is  ended equivalence proof.                              20), partition 86.7% and 95%, as
                      locked.                                                                                                     ``vdet_eco1`` in run rel-4; the whole
                                                                                                                                  sign-offs of runs eng-s7 and vdet-s8.
DR-28        serious  Reshaping the partition's tree moves the views'       The hold margins stay (0.1 ns in both flows' repair,  ``make vdet_placed_checks`` on the placed
                      insertion delay under every path between top and      0.05 ns in the top's routed repair). The partition    top and flat timing and the views check of
                      engine, the top's flat shift-mode hold read +0.040    and its views are finished before the top's clock     the final layouts (runs vdet-s8, rel-5).
                      ns, and the views check passed at 0.055 ns against    tree, and flat timing and the views check are read at
                      0.06 ns.                                              placement as well as on the final layouts.
DR-29        minor    The tree stage cannot clone gates, each new gate      Gates are split in the RTL. The reference synthesis   ``make port_mapping`` wrote the table
                      needs the reference synthesis and the mapping table   and the mapping table are made again with each RTL    unchanged from the reference of the
                      made again, and the ``record`` check holds figures    change, and a change of power is recorded at both     rolled-in RTL, and both port checks passed;
                      within 2%.                                            levels.                                               sign-off ``record`` of both levels (runs
                                                                                                                                  eng-s7, vdet-s8).
DR-30        serious  Leaf clusters above 8 sinks on stronger buffers break Leaves stay at 8 sinks. The trees give power back     Sign-off ``electrical`` of both release
                      the kit's fanout bound of 8, which the tree stage and through the new gates, and leaf sizes and wire are    layouts (runs eng-s8, vdet-s9, rel-6); the
                      the electrical check hold, and the first plan counted tried only where the tree's rows show a saving and    tree rows before and after in run power-r2;
                      2 to 3 mW an engine from them with no row behind it.  counted only once measured (``make                    the leaf trial of run tree-r1, not taken.
                                                                            engine_tree_rows``, ``vdet_tree_rows``).
DR-31        serious  A gated read register can take its memory's clock pin The tree stage hangs a memory whose read registers    ``make memory_clock_test`` (in ``make
                      behind the gate, so writes are lost, or push the      are gated on the ungated net ahead of the outermost   test``): an ungated memory clock passes, a
                      memory to an unbalanced leaf.                         gate, and stops when any memory clock pin has a gate  gated and an untraced one stop the stage;
                                                                            between it and the clock port, or reaches no port.    every layout of release 1.5 logs 5 memory
                                                                            Candidates 6 and 10 (the wrappers' read registers)    clock pins checked, none gated.
                                                                            are left, so no memory's read register is gated.
DR-32        serious  The sign-off's mutant count takes no project proof,   Each gated register loads on every edge of its gate,  Run mut-r4: partition 90% and 95% (27 of
                      the partition stood at its bar (26 of 30), and each   with no load enable of its own, so its gate's enable  30, 19 of 20), top 90% and 75% (27 of 30,
                      new gate enable is a new site whose stuck-open mutant carries function. Enables are small cones of flops    15 of 20); unit checks for the new
                      can change no port.                                   and handshakes. The sign-off's own mutant check ran   survivors and a proof for the lane banks'
                                                                            on the gated RTL at both levels, each with its own    entry reset.
                                                                            output folder, before anything landed.
DR-33        minor    Flat timing at placement fails by design on the       The placed reading sets that class apart              ``make vdet_placed_checks`` on the placed
                      shift-mode removal checks from ``pix_rst_n``, which   (``VDET_PLACED_APART``), lists its endpoints and      top of run vdet-s9: 111 endpoints set
                      the flow pads only after routing, so it cannot judge  worst slack, and judges every other path. The final   apart, none failing; one other shift-mode
                      a change.                                             layouts' flat timing judges every path.               path from ``axi_rst_n`` fails by less than
                                                                                                                                  1 ps (open). Seen to fail when the class
                                                                                                                                  names ``axi_rst_n`` instead.
DR-34        minor    The metal-only stage compared only the registers' D   The stage compares each register by its state after a ``tests/eco1`` (in ``make test``): five new
                      logic and read clock gates as leaves, so a change to  clock edge, with the enables of the gates on its      cases, among them a patch that narrows a
                      a gated register's enable went unseen.                clock as its load condition. A narrowed enable is     gate's enable, which the old comparison
                                                                            rebuilt with the register's own output fed back; a    reported as no change.
                                                                            widened one is refused, since the base's gates are
                                                                            never rewired.
DR-35        minor    Release 1.5's clock gates took 23,400 um2 of cells    No floorplan change: the outline and macro places     ``make vdet_check`` in CI (run ci-r1), seen
                      out of the top, so the spine that 50% needed          stay, and the projection memory fits neither beside a to fail with the list emptied, with no
                      (1,003.68 um) was narrower than the north row of      bank nor in the middle region, and turned it faces    pixel gap and with a 46% target. Release
                      memories (1,046.72 um). The top stood at 46.3% with   its pins to the pixel gap or a halo (*Top-level       1.6's logic brings the top to 48.3%, inside
                      scan flops, and CI's floorplan check failed it.       layout*, section *Sizes*). The check fails a spine    the band, and nothing is listed (run
                                                                            wider than both needs and passes a miss only while it vdet-s10).
                                                                            is listed.
DR-36        serious  Boxes whose rows straddle line 65,536 got records of  The line counter counts modulo 65,520 (1,365 x 48),   Bench run ``proj_init``, line wrap part:
                      overwritten rows: the 16-bit line counter wrapped at  so slots stay consecutive across its wrap, and the    65,515 one-pixel lines, then three boxes
                      65,536, not a multiple of 48, so lines after the wrap dispatcher takes age and lead modulo 65,520 (plan,    around the wrap. Fails on release 1.5's RTL
                      took slots 0 to 15 again 16 lines early.              Line-store organisation).                             (run rtl-r1).
DR-37        serious  With detection off, dark runs set ``STATUS.busy``, so Runs and candidates count as busy only while          Bench run ``cascade_write``, busy part:
                      cascade commits were refused at random while the      detection is active. A proposal still does.           4,270 STATUS reads and 1,071 commits. Fails
                      camera ran.                                                                                                 on release 1.5's RTL (run rtl-r1).
DR-38        serious  Short rows right after a frame overwrote the rows of  A read guard per engine, from the task to the grant   Bench run ``edges``, short rows part, and
                      boxes still being read, since the age was tested only of the box's last read, marks the slots and words     unit bench ``line_store_tb``, guard part.
                      before dispatch.                                      still to be read. A word written there spoils the     Fails on release 1.5's RTL (run rtl-r1).
                                                                            box, which gives no record and is counted in
                                                                            ``BOXES_STALE`` (Interface specification, Box queue
                                                                            and line-store window).
DR-39        minor    ``axi_rvalid`` and ``axi_bvalid`` stayed high for up  ``axi_rst_n`` clears both as it falls, and the        Bench run ``resets``, AXI reset part: each
                      to 4 ``axi_clk`` edges after ``axi_rst_n`` fell.      domain's reset releases them.                         valid sampled 538 times in a minimum reset.
                                                                                                                                  Fails on release 1.5's RTL (run rtl-r1).
DR-40        serious  The pixel reset cleared the FIFO's read pointer and   The read side samples the pixel reset as data and     The sign-off's crossing entries and check
                      the pointer's synchronizers asynchronously, so skew   blocks its pops on ``core_clk``, two stages before    (run vdet-s10). No simulation can show the
                      could make a core register take a false pixel or      the cleared pointer can pass its four-stage           skew (run rtl-r1).
                      frame start.                                          synchronizers (plan, Crossings).
DR-41        serious  Under result back-pressure the read guard outlived    The guard ends with the grant of the box's last read  Bench run ``backpressure``, held_frame
                      its box's reads, because only the task credit cleared (32 patch rows of the box's words), and no word is    part: every box from row 150 gives the
                      it, so lines of 320 pixels lost their words.          held back (plan, Line-store organisation).            model's record. Fails on release 1.6's RTL
                                                                                                                                  (run rtl-r2).
DR-42        serious  One-pixel rows between two whole frames made the      No word is held back. A box whose unread rows a newer Bench run ``contention``, short_gap part:
                      guard drop the next frame's first row, so that        line overwrites gives no record and counts in         every box of frame 3 gives the model's
                      frame's boxes read a row of the frame before.         ``BOXES_STALE``.                                      record. Fails on release 1.6's RTL (run
                                                                                                                                  rtl-r2).
R2-1         serious  Result back-pressure stalls the sweep, so a           An engine takes a task only with a record slot        Bench run ``backpressure``.
                      dispatched box loads after its rows are overwritten.  reserved, so no load waits for the result port.
R2-2         serious  An AXI reset alone clears the commit toggle, which    The core and AXI domains enter reset 4 cycles after   Bench run ``axi_reset_toggle`` (513
                      the core reads as a new commit (after 513 commits).   the port, after the other side has blocked the        commits); axi_regs unit test.
                                                                            crossings, and both ends realign before the block
                                                                            lifts.
R2-3         serious  "Detection disabled" had two meanings, so a cascade   Clearing enable stops proposals at once; setting it   Bench run ``enable``.
                      write could land during a live frame.                 waits for a frame start. Commits need enable clear,
                                                                            detection inactive and nothing in flight.
R2-4         serious  The projection had no defined start value, so boxes   Row 0 of every frame ignores the stored value.        Bench run ``proj_init`` and the sign-off's
                      depended on old SRAM contents.                                                                              random-start netlist runs; model self-test.
C-1          serious  The top's spine was 30.2% full, against 50%, because  The bank pairs stand against the core's north and     Run vdet-b1: die 8,075,372 um2 at 49.2%,
                      about 1,000 nets crossed the stacked banks, and the   south edges and every engine pin faces the middle     global route 0.4% over, routed with 0
                      die was 8,597,785 um2 against the goal of 8,100,000.  region, so no engine net passes a bank. The strips    violations. The CI floorplan check holds
                                                                            beside the pairs are closed to cells and keep their   the top to 50% and failed on a 1,112.16 um
                                                                            full tracks, and the engines' port registers are not  spine. It passes a shortfall where the
                                                                            fenced.                                               north row sets the spine only as a listed
                                                                                                                                  miss (DR-35).
C-2          serious  No bench case had a one-entry stage after a stage     Case ``long_stage`` streamed in ``cascade_write``:    Sign-off mutants of the partition, 26 of 30
                      that rejects, so a mutant that keeps the cascade      stage sums past 2^14, a one-entry second stage, and   (run mut-r1). The four survivors are proved
                      running after a rejection survived (83.3%).           passes and rejections in the last stage.              equivalent at their module's ports (run
                                                                                                                                  mut-r2).
C-3          serious  The chains changed clock 74 times without a lockup    The stitch orders each chain by clock tree and puts a Scan shift simulation of all 20 chains with
                      latch, and shift hold leaned on 41 delay cells placed latch on the opposite phase at each change (two at    skewed clocks, and sign-off shift hold
                      against a guessed margin.                             the top, none in the partition).                      (runs scan-r1, vdet-r12).
C-4          minor    The flow read hold between clocks 0.125 ns better     Routed stages extract with the LEF's via resistance   ``flow/compare_timing.py`` against sign-
                      than sign-off, because its estimate of via resistance and time one corner a session.                        off, within 20 ps on register paths (run
                      (2 ohm) reached the extraction.                                                                             sta-r1).
C-5          minor    A bank read crossed 350 um away from its capture      The routed repair sees sign-off's wires, so the read  The 20 worst endpoints of each group at
                      logic and back, and a later stage had to drop the     paths need no later mending. Capture rows for the     slow (run vdet-r12).
                      repeaters.                                            inner banks were tried and lost 0.6 ns.
C-6          minor    The partition synthesizes to 24,054 cells against the The specification plans 24,000 and 16,000 cells and   Synthesis counts, and the placed counts in
                      estimate of 17,000.                                   gives the cause (the sweep's registers).              the README.
C-7          minor    The partition must meet its die-area goal of          The partition stays at 2,196.00 by 721.98 um          Sign-off goals of the partition (run
                      1,590,000 um2.                                        (1,585,468 um2).                                      eng-s3).
============ ======== ===================================================== ===================================================== ===========================================
