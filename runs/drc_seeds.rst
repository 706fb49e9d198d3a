DRC on other window draws
=========================

Sign-off's drc check runs the kit's deck on 111 of the die's 551 windows,
drawn from its seed. The closing sign-off of 0c705ce used the default draw.
The same layout (the DEF of 79f1ae9, rebuilt in that sign-off's checkout)
was then run with ``signoff run signoff/pacer.toml --only drc --seed N`` for
N from 1 to 4, each with its own output folder and two cores.

.. list-table::
   :header-rows: 1

   * - Draw
     - Result
     - Windows checked
     - Windows not in an earlier draw
     - Markers in rules that stock blocks break too (not judged)
     - Time
   * - default (closing sign-off)
     - 3 of 3 items passed, 0 violations
     - 111
     - 109
     - not read
     - part of the whole run
   * - seed 1
     - 3 of 3 items passed, 0 violations
     - 111
     - 74
     - 147,960
     - 2,305 s
   * - seed 2
     - 3 of 3 items passed, 0 violations
     - 111
     - 58
     - 145,219
     - 2,283 s
   * - seed 3
     - 3 of 3 items passed, 0 violations
     - 111
     - 35
     - 145,171
     - 2,297 s
   * - seed 4
     - 3 of 3 items passed, 0 violations
     - 111
     - 27
     - 139,110
     - 2,227 s

Together the five draws reached 303 of the 551 windows (55%). No draw found
a marker in a judged rule, so there was no defect to fix. The windows of each
draw are listed in ``runs/drc_windows.csv`` as columns and rows of a grid of
29 by 19 windows over the die, written by ``checks/drc_windows.py`` from the
window clips that sign-off leaves in its drc folder. A clip holds every shape
that reaches into its window, so the script takes the median centre of the
clip's layers as the window's position. Two windows of the default draw and
one of seed 3 fell on a position already taken by another window of the same
draw, so the positions can be one window off where a clip is mostly long
straps. Sign-off drew no window that lies wholly over a macro, so the columns
of the macro stacks are reached only at their edges.

The 248 windows that no draw reached were not run through the deck.
