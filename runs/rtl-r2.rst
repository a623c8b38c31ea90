rtl-r2: the line store's read guard, mended for release 1.7
===========================================================

Release 1.6's read guard kept a packer word out of a slot that an engine
still had to read, and only the engine's task credit cleared it. Two inputs
that the interface allows gave wrong records with no count or status bit to
show it. The line store now writes every word, ends each guard with the
grant of the box's last read, and drops a box whose unread rows a newer line
overwrote (commit 110058e). The partition's RTL is unchanged.

==================================  ====================================  ================================
fault                               test                                  rule
==================================  ====================================  ================================
1 guard outlives the box's reads    ``backpressure``, held_frame part     Box queue and line-store window,
                                                                          Result port
2 short rows between whole frames   ``contention``, short_gap part        Box queue and line-store window,
                                                                          Pixel stream and frame geometry
==================================  ====================================  ================================

Both parts run on the cases ``held_frame`` and ``short_gap``, which
``model/gen_cases.py`` generates with their own registers (DARK_THRESH 40,
EDGE_THRESH 100, SYM_MAX 0xFFFFF, CASCADE_LEN 0). Their textures are the
generator's, so the failing values differ from those of the inputs with
which the faults were first shown. The sign-off's design check takes at
most 12 runs, so both are further parts of existing runs.

1. Guard outlives the box's reads
---------------------------------

``engine_ctl`` returns the task credit only when the boxes held and the
records buffered leave room for one more box, so while a record waits at
the result port the credit does not come, although every read of the box
was granted long before. The guard then covered the shadow row's slot, and
each line 48, 96, ... lines later lost its words there, also lines of 320
pixels. The guard now loads a count of the box's reads with the task (32
patch rows of ``((x0 mod 8) + w - 1) / 8 + 1`` words, from the task's x0
and w) and ends with the grant of the last one.

The part streams a whole frame whose rows from row 30 each propose a box,
with ``res_ready`` low until row 150 starts. On release 1.6's RTL, with 29
boxes dropped for a full queue and 51 stale by row 150::

    got  frame 1 y 150 x0 46 w 48 ... axis 1 k 0 score 0
    want frame 1 y 150 x0 46 w 48 ... axis 0 k 0 score 0

and three more records of rows 152 to 156 differ (axis 14 for 7, 15 for
7, and axis 1 score 1174 for axis 0 score 0). On the mended RTL the run
passes with 174 records and 0 errors, and every box whose shadow row is
150 or later gives the model's record.

2. Short rows between whole frames
----------------------------------

Lines shorter than 320 pixels pass the 48-slot ring faster than an engine
reads a box, and the guard settled each clash by dropping the newer line's
word, whichever frame it belonged to. With 47 one-pixel rows between two
whole frames, the clash fell on the next frame's first row. Now every word
is written. A word written into the box's columns of a slot that the engine
still has to read spoils the box: the line store reports it with the last
grant, the result merge takes the box's record from its engine without
merging it, and the dispatcher counts the box in ``BOXES_STALE``, which sets
``STATUS.boxes lost``. The stale counter takes one box a cycle and owes the
rest, because age-window drops and lost boxes of several engines can fall
in one cycle.

The part streams a whole frame with one box on row 199, a frame of 47
one-pixel rows and a frame with nine boxes that start at row 0. On release
1.6's RTL, with nothing counted as dropped or stale::

    got  frame 3 y 5 x0 4 w 12 ... axis 18 k 0 score 5610
    want frame 3 y 5 x0 4 w 12 ... axis 10 k 0 score 4600

and the boxes at y 6 x0 39 and y 7 x0 74 differ too. On the mended RTL all
nine records of frame 3 equal the model's, and frame 1's box gave its
record in this run.

Other checks
------------

- In the edges run's short rows part, 5 of 24 boxes are now counted stale,
  against 4 on release 1.6's RTL: one box whose rows were overwritten gives
  no record, and BOXES_PROPOSED still equals records plus drops. This is the
  top-level bench's only lost box.
- Unit bench ``line_store_tb``, guard part: boxes read slowly while rows of
  8 pixels lap the 48 slots. The overwritten box must report
  ``box_spoiled``, the other must not, ``box_read`` must come once with the
  last grant, and 512 words read back after the laps must be the last
  written. It fails with 33 errors on a copy that holds words back again,
  and with ``box A: box_spoiled 0, expected 1`` with the flag tied to 0.
- Unit benches ``dispatcher_tb`` and ``result_merge_tb`` drive lost and
  spoiled boxes (coincident with age-window drops, on several engines in a
  cycle, in bursts; 10,183 spoiled records against 9,461 merged). Eight
  broken copies each fail inside the new parts, among them a counter that
  takes two coincident events as one and a merge that returns no credit for
  a spoiled record.
- The result merge's proof miter takes the two new inputs. Its mutant
  fails as it must (620 s at depth 30).
- The sign-off's bench check at commit 9ecc738 passed, its 12 runs taking
  91 s (40 s aimed at). ``make unit`` passed.

Not checked: the spoiled path at the top is seen only in the edges run, and
no top-level test holds records at the port while short rows overwrite a
box.
