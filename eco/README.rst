Functional ECO on a release's routed layout
===========================================

A frozen release keeps its RTL and testbench as they are, and a functional
ECO changes them by patches placed here, each the difference against the
release's files. ``make eco`` copies ``rtl/`` and ``tb/`` into the build
folder, applies every patch here with ``patch -p1`` from the top of the copy,
synthesizes the copy as the release was synthesized, finds in each changed
cone the one net of the release that a new function can replace
(flow/eco_cones.py), maps those functions again by the arrival and required
times that the release's layout gives them (flow/eco_budgets.tcl,
flow/eco_spare_map.py), and takes them into the release's routed database
(flow/eco_function.tcl, flow/eco_repair.tcl). ``make eco-checks`` and ``make
handoff-eco`` then run the project's own checks and write the hand-off views
from the ECO's database. A change writes its own sign-off configuration, with
the bounds of its ``[frozen]`` check; ``make eco-except`` prints that check's
except list.

Release 1.3 is the change open here, on release 1.2 (commit 0b341da). Its
patches are:

``rtl.patch``
   The scrub's compare of a queued T, and of a bucket's earliest window, with
   now - S (review row 27 of "Design review"): ``below_floor`` in the lane
   package takes a time as older than the floor only when their difference
   is 13 x 2^30 units or more, at stage 4 on both copies of T and at the
   scrub's visit of a bucket at stage 8.

``tb.patch``
   The far-time cases of the ``stall_wrap`` run (task ``far_scrub``), reached
   by loads of ``TIME``. ``make eco-release-cases`` runs them on release
   1.2's RTL and passes only when they fail there.

The change was planned as a metal-only ECO on release 1.2's spare cells.
``make eco-spare-map`` maps its cones onto the spare kinds and places them
on spares, and ``make eco-metal`` wires and routes that map with every other
wire held; the cones fit the spares, but not the timing, so ``make eco``
builds them from the kit's cells as a placed ECO. The run record of release
1.3 gives the figures.

Release 1.1 (commit ae74879) was such an ECO of release 1.0 (commit 9b6a4a7):
its two patches, the release engine's change of review row 26 and the load
cases of ``TIME`` in the testbench, are folded into ``rtl/`` and ``tb/`` since
then, and its sign-off configuration and the CI step that ran its load cases
on release 1.0's RTL are left at that commit. The record of that ECO is the
run record of the ECO of the TIME load.
