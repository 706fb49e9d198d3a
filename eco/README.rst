Functional ECO on a release's routed layout
===========================================

A frozen release keeps its RTL and testbench as they are, and a functional
ECO changes them by patches placed here, each the difference against the
release's files. ``make eco`` copies ``rtl/`` and ``tb/`` into the build
folder, applies every patch here with ``patch -p1`` from the top of the copy,
synthesizes the copy as the release was synthesized, and takes the changed
cones into the release's routed database (flow/eco_cones.py,
flow/eco_function.tcl, flow/eco_repair.tcl). ``make eco-checks`` and ``make
handoff-eco`` then run the project's own checks and write the hand-off views
from the ECO's database. A change writes its own sign-off configuration, with
the bounds of its ``[frozen]`` check; ``make eco-except`` prints that check's
except list.

No change is open, so this folder holds no patch and ``make eco`` stops with
"no patch in eco/".

Release 1.1 (commit ae74879) was such an ECO of release 1.0 (commit 9b6a4a7):
its two patches, the release engine's change of review row 26 and the load
cases of ``TIME`` in the testbench, are folded into ``rtl/`` and ``tb/`` since
then, and its sign-off configuration and the CI step that ran its load cases
on release 1.0's RTL are left at that commit. The record of that ECO is the
run record of the ECO of the TIME load.
