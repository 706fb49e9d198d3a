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
except list. ``make eco-spare-map`` maps the changed cones onto the spare
kinds and places them on spares, and ``make eco-metal`` wires and routes
that map with every other wire held, for a change in metal alone.

No change is open here. Two ECOs were made this way, and both are folded
into ``rtl/`` and ``tb/`` since:

* Release 1.1 (commit ae74879) on release 1.0 (commit 9b6a4a7): the release
  engine's change of review row 26 and the load cases of ``TIME``. Its
  record is the run record of the ECO of the TIME load.
* Release 1.3 (commit e1bb65b) on release 1.2 (commit 0b341da): the scrub's
  compare of far times (review row 27) and the far-time cases of
  ``stall_wrap``. It was planned in metal alone, fell back to a placed ECO,
  and is not signed off. Its record is the run record of release 1.3.

Each ECO's patches, sign-off configuration and CI steps are left at its
commit.
