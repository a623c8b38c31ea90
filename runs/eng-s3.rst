eng-s3: whole sign-off of the partition, SIGNOFF PASS
=====================================================

The partition of run eng-r5 (rebuilt with sign-off's wire delays in the
flow, outline 2,196.00 x 721.98 um) was given the whole sign-off on commit
10a88bf, with ``--record``::

    signoff run signoff/vdet_engine.toml --record --out build/signoff/vdet_engine

The bench now streams the ``long_stage`` case in ``cascade_write`` (run
mut-r1), which lifted the mutants over their limit::

    PASS  mutants      2 of 2 items passed, 743 s
    PASS  drc          3 of 3 items passed, 1204 s
    PASS  goals        1 of 1 items passed, 0 s
    SIGNOFF PASS vdet_engine: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

================================  ===============  ==============
figure                            eng-s2           eng-s3
================================  ===============  ==============
verdict                           OPEN             PASS
setup, slow (ns)                  +0.489           +0.488
hold, fast (ns)                   +0.108           +0.109
mutants, all / control            83.3% / 90%      86.7% / 90%
coverage, lines / branches        99.4% / 98.6%    99.7% / 99.0%
drop on VDD / VSS                 0.064% / 0.053%  0.063% / 0.053%
die area (um2)                    1,585,468        1,585,468 (goal 1,590,000)
cell area (um2)                   748,999          749,797
================================  ===============  ==============

Four mutants of the cascade still survive: the norm unit's ``active`` stuck
at 1, ``field_valid`` and ``a_minus`` without reset, and ``running`` left
set after a box passes. None of them changes an output by analysis of the
RTL (each register is cleared by ``start`` or rewritten before it is read),
but a 50-minute property check of each against the cascade ended without a
result, so they stay unproven. The control set misses two: an inverted bit
of the resampler's row request in its hold branch and ``test_mode`` stuck at
0 in a lane's reset selection, which the bench never exercises in test mode.
