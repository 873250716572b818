===========
RTL freeze
===========

The RTL is frozen at commit e4e1306. After it, an RTL change needs a reason
from a report, a review finding or a failing test, written in its commit
message. The figures below are measured on that RTL.

================================ =============================================
Figure                           Value
================================ =============================================
LANES                            4 (T1)
Synthesised cells                42,262, of which 12,537 registers (B1)
Synthesised cell area            6,961 um2 (T1)
Macro area                       15,800.4 um2, 17 macros
Core at 52% starting utilisation 334.53 x 131.22 um, 43,897 um2
Die, 5:2, long side north        338.85 x 135.54 um, 45,928 um2
================================ =============================================

At freeze the bench passes all twelve runs, coverage is 98.1% of lines and
97.1% of branches, the mutant check catches 30 of 30 and 18 of 20 (the two
survivors were killed afterwards by a bench test, commit d504e4c), the scan
shift simulation passes on all eight chains, and the whole sign-off has run
on a routed GDS (B1, B2). The outline above is the one that the sign-off
limits are to hold as a goal on die_area_um2.

Change after the freeze
=======================

One RTL change was made after the freeze, in commit 9eb04ef. The bench run
``test=ring_release`` failed on the frozen RTL, because a ring frame that
starts in the first ring cycle after ``ring_rst_n`` rises was dropped where
the interface description says that it is taken. The ring node's input
register now runs on through the rest of a ring reset after its first edge.
The frozen design was built again from it in run C6 (``c6-ring-release.rst``).
