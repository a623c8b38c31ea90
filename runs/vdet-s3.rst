vdet-s3: whole sign-off of the top, open only on the die-area goal
===================================================================

The top of run vdet-r12 (spine 1,350.24 um, lockup latches, partition of run
eng-r5) was given the whole sign-off on commit 9a04046, after the partition
had passed its own (run eng-s3)::

    signoff run signoff/vdet.toml --record --out build/signoff/vdet

    PASS  drc          3 of 3 items passed, 744 s
    PASS  mutants      2 of 2 items passed, 1231 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF OPEN vdet (not signed off): 29 passed; open: goals; not applicable: frozen, rebuilt, faults, record

The only failing item is the goal that ``signoff/pending`` lists::

    goals die_area_um2 8.5978e+06 (at most 8.1e+06)

==================================  =================  =================
figure                              vdet-s2            vdet-s3
==================================  =================  =================
verdict                             OPEN (levels)      OPEN (goals)
setup, func, slow (ns)              +0.063             +0.115
hold, all modes and corners (ns)    +0.066             +0.042
drop on VDD / VSS                   0.80% (VSS)        0.74% / 0.80%
mutants, all / control              90% / 70%          90% / 70%
coverage, lines / branches          99.4% / 98.6%      99.4% / 98.6%
cell area (um2)                     476,389            471,310
power, typical (mW)                 155.8              155.9
==================================  =================  =================

The worst hold is an AXI output in shift mode at the fast corner
(``axi_rdata[0]``, +0.042 ns). DRC ran the kit's main rules, as before.

After this run, flat timing across the hierarchy (``make flat_timing``, on
this run's extraction and eng-s3's) failed one check of 48: shift-mode hold
at the fast corner, -0.060 ns on the AXI outputs. Timed flat, the registers
of the partitions join the mean clock arrival from which the port delays
count, and move it 0.1 ns later than the top's own registers do. The
shift-mode repair (stage ``15_eco_shift``) now pads output ports too, at the
input of the buffer that drives each one (run vdet-r13).
