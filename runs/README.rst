Runs
====

This folder keeps the decisive layout and sign-off runs of both levels.
``runs.csv`` has one line per run, with its name, date, level, the last
stage it reached, setup WNS and TNS, hold WNS, global-route overflow, DRC
count, cell area and a short note, and a field is left empty where the run
did not measure it. Each run also has a record ``RUN.rst`` (for example
``eng-r2.rst``), which gives the command that made it, the report lines that
decided it, the cause and the fix, a table of figures before and after, and
what it left unchecked. A run is named after its level and a serial number
(``eng-r1`` is the partition's first). The sign-off command adds its own
table, ``signoff.csv``, when you run it with ``--record``, and that file is
committed with the run.
