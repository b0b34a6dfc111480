DRC windows on ASAP7
====================

The sign-off command's ASAP7 design rule check cuts the die into windows of
about 10 um and runs the kit's deck on 36 of the 54, drawn by ``--seed``. A
draw that passes therefore says nothing about the other 18 windows. We ran
further draws on the layout of commit de71a0d until every window had been
checked once.

The command's logs do not name the windows. Each draw leaves its clips in its
``drc`` folder (``windowN.gds`` with ``windowN.lyrdb`` beside it), and each clip
keeps every shape that touches its window, so the window lies where the extents
of all layers overlap. ``scripts/drc_windows/windows.py`` reads the clips of
each draw, maps them to columns (9.76 um, west to east) and rows (9.98 um, south
to north), and exits 1 while a window is left or a clip has no report. On the
default draw alone it listed 18 windows not taken and exited 1.

Seeds 2, 3 and 4 ran first. Together with the default draw they left the
north-west corner (column 0, rows 3 and 5). We then started seeds 5 to 14,
looked at their clips as soon as they were written, and let only seed 11 run
on, because it alone took both windows. The others were stopped before their
deck had run and count for nothing here.

=========  =======  ===============================================================
draw       result   windows, column.row
=========  =======  ===============================================================
default    pass     1.0 1.3 2.0-2.5 3.0-3.5 4.2-4.5 5.3-5.5 6.1-6.5 7.0-7.3 7.5
                    8.0 8.2-8.5
seed 2     pass     0.0 0.4 1.0 1.1 1.4 2.0 2.1 2.4 2.5 3.0-3.4 4.0-4.5 5.0-5.4
                    6.0-6.2 6.4 7.0 7.1 7.5 8.0-8.3
seed 3     pass     0.2 0.4 1.0 1.2-1.4 2.0 2.2-2.4 3.0 3.2-3.5 4.1 4.2 4.4 4.5
                    5.1-5.5 6.0-6.4 7.0 7.1 7.3 8.1-8.3 8.5
seed 4     pass     0.1 0.2 0.4 1.0 1.4 1.5 2.0 2.3 2.4 3.2-3.4 4.0-4.5 5.0-5.2
                    5.4 5.5 6.0-6.3 6.5 7.1-7.4 8.0 8.3-8.5
seed 11    pass     0.1 0.3-0.5 1.3 2.0-2.5 3.2-3.5 4.1 4.3-4.5 5.2-5.5 6.0-6.5
                    7.1 7.4 7.5 8.0 8.2 8.4 8.5
=========  =======  ===============================================================

All five draws: 54 of 54 windows, each draw with no judged marker. The
default draw is the one of the full sign-off run with ``--record``. The seeds
ran as ``signoff run signoff/tru_asap7.toml --only drc --seed N``.

Every window was checked, but never the whole die in one run, and a marker
that spans two windows may be seen in neither. The chip's check of the merged
GDS is the first to see the die whole. The release build reproduced the same
layout, and its own draw is listed in the release record.


Speed grade 2
-------------

The grade's die is release 1.0's, so the same 54 windows apply. On its final
layout (commit 2c35d22, the one of ``runs/signoff_asap7_fast.txt``) the default
draw of the full sign-off run and seeds 2, 3, 4 and 11 passed, and together
took every window, which ``scripts/drc_windows/windows.py`` confirmed (54 of
54). The seeds ran as ``signoff run signoff/tru_asap7_fast.toml --only drc
--seed N``. The draws take other windows than on release 1.0's layout.

=========  =======  ===============================================================
draw       result   windows, column.row
=========  =======  ===============================================================
default    pass     1.0 1.3 2.0-2.5 3.0-3.5 4.0 4.2-4.5 5.3-5.5 6.1-6.4 7.0-7.3 7.5 8.0 8.2-8.5
seed 2     pass     0.0 0.4 1.0 1.1 1.4 2.0 2.1 2.4 2.5 3.1-3.5 4.0-4.5 5.0-5.5 6.0-6.2 7.0
                    7.1 7.5 8.0-8.3
seed 3     pass     0.2 0.4 1.0 1.2-1.4 2.0 2.2-2.4 3.0 3.2 3.3 3.5 4.1 4.2 4.4 4.5
                    5.1-5.5 6.0-6.4 7.0 7.1 7.3 8.0-8.3 8.5
seed 4     pass     0.1 0.2 0.4 1.0 1.1 1.3-1.5 2.0 2.3 3.3 3.4 4.0 4.1 4.3-4.5 5.0-5.2
                    5.4 5.5 6.0-6.3 6.5 7.1-7.4 8.0 8.1 8.3-8.5
seed 11    pass     0.1 0.3-0.5 1.3 2.0-2.5 3.2 3.3 3.5 4.1 4.3-4.5 5.2-5.5 6.0-6.5 7.1 7.4
                    7.5 8.0-8.2 8.4 8.5
=========  =======  ===============================================================

As on release 1.0, no single run saw the whole die.

Speed grade 2, release 1.3
--------------------------

Release 1.3 lays the grade out again in the same die. On its final layout
(commit 232a8ef) the default draw of the full sign-off run and seeds 2, 3, 4
and 11 passed, and together took every window (54 of 54). The map of each
draw's clips first stopped on window 4 of the default draw, where a clip's
layer 97 held one lone shape that ended inside the window, so layers with fewer
than ten shapes in a clip are now left out of the overlap. The release 1.2
draws map to the same windows as before with that change.

=========  =======  ===============================================================
draw       result   windows, column.row
=========  =======  ===============================================================
default    pass     1.0 1.3 2.0-2.5 3.0-3.5 4.2-4.5 5.3-5.5 6.1-6.5 7.0-7.3 7.5 8.0
                    8.2-8.5
seed 2     pass     0.0 0.4 1.0 1.1 1.4 2.0 2.1 2.4 2.5 3.0-3.4 4.0-4.5 5.0-5.4
                    6.0-6.2 6.4 7.0 7.1 7.3 7.5 8.1-8.3
seed 3     pass     0.2 0.4 1.0 1.2-1.4 2.0 2.2-2.4 3.0 3.2-3.5 4.1 4.2 4.4 4.5
                    5.1-5.5 6.0-6.4 7.0 7.1 7.3 8.1-8.3 8.5
seed 4     pass     0.1 0.2 0.4 1.0 1.1 1.4 1.5 2.0 2.3 2.4 3.2-3.4 4.0-4.5 5.0-5.2
                    5.4 6.0-6.3 6.5 7.1-7.4 8.0 8.3-8.5
seed 11    pass     0.1 0.3-0.5 1.3 2.0-2.5 3.2-3.5 4.1 4.3-4.5 5.2-5.5 6.0-6.5 7.1
                    7.4 7.5 8.0 8.2 8.4 8.5
=========  =======  ===============================================================

As before, no single run saw the whole die.

Compact derivative, release 1.4
-------------------------------

The derivative's die of 94.986 by 49.95 um is cut into 50 windows (10 columns
of 9.50 um by 5 rows of 9.99 um), of which each draw takes 36. On the kept
layout (commit a18edeb) the default draw of the full sign-off run and seeds 2,
3 and 4 together left window 0.3, the west edge above the ``clk`` pin. Seeds
5, 6, 7 and 11 were started side by side and all ran to the end; seeds 6, 7
and 11 took that window. Every draw passed with no judged marker, and together
they took 50 of 50 windows (``scripts/drc_windows/windows.py --die 94.986
49.95``, exit 0).

=========  =======  ===============================================================
draw       result   windows, column.row
=========  =======  ===============================================================
default    pass     1.0 1.3 2.0-2.4 3.0-3.4 4.0 4.2-4.4 5.2-5.4 6.0-6.4 7.0-7.3
                    8.0-8.4 9.0 9.3 9.4
seed 2     pass     0.0 1.0 1.1 1.4 2.0 2.1 2.4 3.0-3.4 4.0-4.4 5.0-5.4 6.0-6.2
                    7.0 7.1 7.3 8.0-8.3 9.1-9.4
seed 3     pass     0.2 0.4 1.0 1.2-1.4 2.0 2.3 2.4 3.0 3.2 3.3 4.1 4.2 4.4 5.1-5.4
                    6.0-6.4 7.0-7.3 8.0-8.3 9.1-9.4
seed 4     pass     0.1 0.2 0.4 1.0 1.3 1.4 2.0 2.3 3.2-3.4 4.0-4.3 5.0-5.2 5.4
                    6.0-6.3 7.1-7.4 8.0-8.4 9.0 9.1 9.3 9.4
seed 5     pass     0.0 0.4 1.0-1.4 2.2 2.4 3.1-3.4 4.1-4.3 5.0 5.2-5.4 6.0-6.4
                    7.0 7.2-7.4 8.0-8.4 9.1 9.4
seed 6     pass     0.2 0.3 1.1 1.2 1.4 2.0 2.2-2.4 3.0-3.4 4.0 4.2 4.3 5.0 5.2-5.4
                    6.0-6.4 7.0 7.1 7.3 7.4 8.0-8.4 9.0
seed 7     pass     0.0-0.3 1.0-1.2 2.1 2.3 2.4 3.0-3.4 4.0-4.4 5.1-5.3 6.0 6.2-6.4
                    7.2-7.4 8.1 8.3 8.4 9.0-9.2
seed 11    pass     0.0 0.1 0.3 0.4 1.3 2.0-2.4 3.0 3.2 3.3 4.0-4.4 5.1-5.4 6.0-6.4
                    7.1 7.4 8.0-8.4 9.2 9.4
=========  =======  ===============================================================

No single run saw the whole die.
