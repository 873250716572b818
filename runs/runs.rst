=========
Run table
=========

Every run that decided something is listed below, with its record. Runs are
made from the commit named in their record, with the thread counts pinned in
``flow/config.mk`` and ``tools/tools.mk``. Slack is at the slow corner (SS,
0.63 V, 100 C) with 5% OCV, in ps. A dash means that the stage did not reach
the figure.

====== ============ ===================== ======== ====== ====== ======= ========= ===== =================
Run    Date         Stage reached         Mode     WNS    TNS    Hold    Overflow  DRC   Area (um2)
====== ============ ===================== ======== ====== ====== ======= ========= ===== =================
M1     2026-12-20   protocol models       n/a      n/a    n/a    n/a     n/a       n/a   n/a
T1     2026-12-20   synthesis, LANES 2-4  func     n/a    n/a    n/a     n/a       n/a   6,496 to 6,961
P1     2026-12-20   global placement      func     +137.5 0      +7.4    -         -     24,212 (55%)
P1     2026-12-20   global placement      shift    +479.1 0      +8.7    -         -     24,212 (55%)
F1     2026-12-20   bench, coverage,      n/a      n/a    n/a    n/a     n/a       n/a   n/a
                    mutants
B1     2026-12-20   whole sign-off        func     +112   0      +4.6    0         161   9,488 (57.9%)
B1     2026-12-20   whole sign-off        shift    +484   0      +4.6    0         161   9,488 (57.9%)
B2     2026-12-20   routed, partial       func     +102   0      +4.8    0         n/a   n/a
                    sign-off
C1     2026-12-20   whole sign-off        func     +66.3  0      +7.1    0         0     9,931 (58.9%)
C1     2026-12-20   whole sign-off        shift    +524.3 0      +7.1    0         0     9,931 (58.9%)
C2     2026-12-20   routed, sign-off      func     +94.6  0      +9.4    0         0     n/a
                    stopped
C3     2026-12-20   whole sign-off        func     +69.1  0      +9.9    0         0     n/a
                    (electrical failed)
C4     2026-12-20   routed                func     +83.3  0      +9.9    0         0     n/a
C5     2026-12-20   whole sign-off,       func     +95.1  0      +5.4    0         0     8,814 (56.4%)
                    SIGNOFF PASS
C5     2026-12-20   whole sign-off        shift    +506.6 0      +5.4    0         0     8,814 (56.4%)
E1     2026-12-20   ECO routed            func     +17.7  0      +6.1    0         0     n/a
V1     2026-12-21   release, both         func     +95.1  0      +5.4    0         0     8,814 (56.4%)
                    sign-offs (frozen
                    PASS, ECO FAIL)
E2     2026-12-21   ECO, sign-off         func     +43.6  0      +2.2    0         0     n/a
                    stopped
E3     2026-12-21   ECO whole sign-off    func     +52.4  0      +2.8    0         0     9,132 (57.1%)
                    (electrical failed)
E4     2026-12-21   ECO, partial          func     +62.0  0      -0.0003 0         n/a   n/a
                    sign-off, taken back
E5     2026-12-21   ECO whole sign-off    func     +73.9  0      +2.3    0         0     9,134 (57.1%)
                    (pending rows and
                    record failed)
E6     2026-12-21   ECO routed            func     +60.5  0      +4.3    0         0     n/a
E7     2026-12-21   ECO routed            func     +15.5  0      +3.2    0         0     n/a
E8     2026-12-21   ECO whole sign-off    func     +67.5  0      +1.9    0         0     9,119 (57.1%)
                    (electrical failed)
E9     2026-12-21   ECO, partial          func     +80.4  0      +2.0    0         n/a   n/a
                    sign-off
V2     2026-12-21   release, both         func     +95.1  0      +5.4    0         0     8,814 (56.4%)
                    sign-offs PASS
                    (frozen)
V2     2026-12-21   release, both         func     +80.4  0      +2.0    0         0     9,119 (57.1%)
                    sign-offs PASS (ECO)
C6     2026-12-21   whole sign-off        func     +97.0  0      +9.3    0         0     8,763 (56.3%)
                    (record failed)
E10    2026-12-21   ECO whole sign-off    func     +65.4  0      +1.2    0         0     9,082
                    (record failed)
E11    2026-12-21   ECO whole sign-off    func     +62.3  0      +2.5    0         0     9,078
                    (record failed)
E12    2026-12-21   ECO routed            func     +50.4  0      +4.4    0         0     n/a
V3     2026-12-21   release, stopped      n/a      n/a    n/a    n/a     n/a       n/a   n/a
                    for E12
V4     2026-12-21   release, both         func     +97.0  0      +9.3    0         0     8,763 (56.3%)
                    sign-offs PASS
                    (frozen)
V4     2026-12-21   release, both         func     +62.0  0      +4.1    0         0     9,080 (57.0%)
                    sign-offs PASS (ECO)
D1     2026-12-21   clock tree, trial     n/a      n/a    n/a    n/a     n/a       n/a   n/a
D2     2026-12-21   clock tree, trial     n/a      n/a    n/a    n/a     n/a       n/a   n/a
D3     2026-12-21   clock tree, trial     n/a      n/a    n/a    n/a     n/a       n/a   n/a
K1-K10 2026-12-21   clock tree, trials    n/a      n/a    n/a    n/a     n/a       n/a   n/a
C7     2026-12-21   routed                func     +88.1  0      +9.8    0         0     n/a
C8     2026-12-21   routed                func     +98.4  0      +9.7    0         0     n/a
C9     2026-12-21   routed, partial       func     +73.9  0      +7.6    0         0     8,817
                    sign-off
E13    2026-12-21   ECO routed            func     +33.8  0      +3.5    0         0     n/a
E14    2026-12-21   ECO, partial          func     +30.3  0      +5.1    0         0     n/a
                    sign-off (equiv
                    failed)
E15    2026-12-21   ECO, partial          func     +28.0  0      +7.0    0         0     n/a
                    sign-off
V5     2026-12-21   release, both         func     +73.9  0      +7.6    0         0     8,817 (56.4%)
                    sign-offs PASS
                    (frozen)
V5     2026-12-21   release, both         func     +58.1  0      +4.3    0         0     9,142 (57.1%)
                    sign-offs PASS (ECO)
E16    2026-12-21   ECO patch, whole      func     +59.4  0      +4.1    0         0     9,137 (57.1%)
                    sign-off PASS
E17    2026-12-21   ECO patch, whole      func     +50.0  0      +3.3    0         0     9,135 (57.1%)
                    sign-off PASS
V6     2026-12-21   release, both         func     +73.9  0      +7.6    0         0     8,817 (56.4%)
                    sign-offs PASS
                    (frozen)
V6     2026-12-21   release, both         func     +50.0  0      +3.3    0         0     9,135 (57.1%)
                    sign-offs PASS (ECO)
C10    2026-12-21   whole sign-off PASS   func     +72.4  0      +7.7    0         0     8,903
                    (spare cells)
E18    2026-12-21   ECO on C10, whole     func     +54.2  0      +1.5    0         0     9,221
                    sign-off PASS
E18s   2026-12-21   ECO on C10, stage     func     +28.0  0      +5.7    0         0     n/a
                    (clock gate net of
                    signal use)
C11    2026-12-21   routed, clock plan    func     +81.4  0      +9.5    0         0     n/a
                    fails (skew 46.7 ps)
MT1-4  2026-12-21   patch of the display  n/a      n/a    n/a    n/a     n/a       n/a   n/a
                    priority change, no
                    layout
MT5    2026-12-22   patch, request form   n/a      n/a    n/a    n/a     n/a       n/a   n/a
                    on E18 (189 cells)
C12    2026-12-22   whole sign-off PASS   func     +60.6  0      +8.0    0         0     8,918
                    (spares, plan with
                    reserve)
E19    2026-12-22   ECO on C12, whole     func     +50.1  0      +4.1    0         0     9,235
                    sign-off PASS
ML1    2026-12-22   metal-only, routed    func     -719.3 n/a    +5.5    0         0     n/a
                    (clock wires moved)
ML2    2026-12-22   metal-only, whole     func     -682.1 -2.8e5 +5.4    0         0     n/a
                    sign-off FAIL
ML3    2026-12-22   metal-only on E19,    func     -487.4 n/a    +5.5    0         0     n/a
                    pointer held (stage)
ML4    2026-12-22   metal-only on E19,    func     -485.8 n/a    +5.5    0         0     n/a
                    split form (stage)
C13    2026-12-22   request margin 250    func     +47.8  0      +9.1    0         0     8,909
                    ps, sign-off FAIL
                    (record only)
E20    2026-12-22   ECO on C13, stage     func     +27.1  0      +5.8    0         0     n/a
ML5    2026-12-22   metal-only on E20     func     -212.4 n/a    +5.7    0         0     n/a
                    (stage)
ML6    2026-12-22   metal-only on E20,    func     -68.7  n/a    +2.5    0         0     n/a
                    stronger spares
                    (partial sign-off)
C14    2026-12-22   request margin 350    func     +7.1   0      +9.6    0         0     n/a
                    ps, routed (stage)
C15    2026-12-22   whole sign-off PASS   func     +80.4  0      +8.3    0         0     8,917
                    (stronger spares at
                    the requests)
E22    2026-12-22   ECO on C15, whole     func     +60.6  0      +2.1    0         0     9,237
                    sign-off PASS, skew
                    31.0 ps at SS (own
                    check fails)
ML7    2026-12-22   metal-only on E22,    func     -315.8 -8.6e4 +2.1    0         0     n/a
                    whole sign-off FAIL
ML8    2026-12-22   metal-only on E19,    func     -466.5 -1.7e5 +3.5    0         0     n/a
                    view modules, held
                    route, whole
                    sign-off OPEN
C16    2026-12-22   spares at the         func     +58.3  0      +5.6    0         0     n/a
                    requests in four
                    clusters, whole
                    sign-off PASS
ML9    2026-12-22   metal-only on E23,    func     -153.6 n/a    n/a     0         0     n/a
                    two-gate form (stage)
C17    2026-12-22   one cluster, two      func     n/a    n/a    n/a     0         0     n/a
                    OA221x2 spares,
                    routed (spare reach
                    own check fails)
ML10   2026-12-22   metal-only on E24,    func     +9.4   0      +0.1    0         0     n/a
                    partial sign-off
C18    2026-12-22   one cluster, eight    func     +61.4  0      +8.2    0         0     8,902
                    OA221x2 spares,
                    whole sign-off PASS
E25    2026-12-22   ECO on C18, whole     func     +58.1  0      +5.3    0         0     9,238
                    sign-off PASS, skew
                    30.8 ps at SS (own
                    check fails)
E25a   2026-12-22   ECO on C18, signal    func     -23.8  n/a    +4.5    0         0     n/a
                    wires M2 to M5
                    (stage)
ML11   2026-12-22   metal-only on E25,    func     +8.9   0      +5.3    0         0     9,238
                    whole sign-off OPEN
                    (record only)
E26    2026-12-22   ECO on C18 with the   func     +58.2  0      +5.3    0         0     9,239
                    clock tail trim,
                    whole sign-off PASS
                    (macros run alone)
ML12   2026-12-22   metal-only on E26,    func     +3.2   0      +5.3    0         0     9,239
                    whole sign-off OPEN
                    (record only)
V7     2026-12-22   release 1.4, three    func     +61.4  0      +8.2    0         0     8,902
                    whole sign-offs PASS
                    (frozen design;
                    ECO +58.2 and +5.3,
                    metal +3.2 and +5.3)
C19    2026-12-23   new layout of the     func     +54.1  0      +8.1    0         0     n/a
                    mended RTL, routed,
                    sign-off without the
                    bench (skew 46.3 ps,
                    own check fails)
C19b   2026-12-23   distribution sized,   func     +34.3  0      +7.5    0         0     n/a
                    routed (skew 40.9 ps)
C19c   2026-12-23   sizing on extracted   func     +34.1  0      +24.9   0         0     n/a
                    wires (sinks to
                    313.2 ps), dropped
C19d   2026-12-23   builder skew limit    func     +34.3  0      +7.5    0         0     n/a
                    42 ps (as C19b)
E27    2026-12-23   ECO on C19b (stage,   func     +25.1  0      +3.4    0         0     n/a
                    skew 44.5 ps)
ML13   2026-12-23   metal on E27, map     n/a      n/a    n/a    n/a     n/a       n/a   n/a
                    failed (1,162 cells)
C18r   2026-12-23   release 1.4's C18     func     +46.1  0      +10.2   0         0     n/a
                    built again (stage)
E26r   2026-12-23   release 1.4's E26     func     n/a    n/a    n/a     0         0     n/a
                    built again (stage)
F1     2026-12-23   change on C18r,       func     +46.0  0      +7.7    0         0     n/a
                    sign-off FAIL
                    (structure, record)
F2     2026-12-23   F1 with the hop       func     +46.0  0      +7.7    0         0     n/a
                    sweep, sign-off FAIL
                    (record only)
F3     2026-12-23   F2 with a name        func     +46.0  0      +7.7    0         0     n/a
                    prefix (stage)
E28    2026-12-23   range ECO on C18r     func     +45.8  0      +3.1    0         0     n/a
                    from the mended RTL
                    (stage)
ML14   2026-12-23   metal on E28 (stage)  func     -60.5  n/a    +7.7    0         0     n/a
E29    2026-12-23   E28 with ten patch    func     +45.9  0      +7.9    0         0     n/a
                    rounds (stage)
ML15   2026-12-23   metal on E29, slack   func     -43.6  n/a    +7.1    0         n/a   n/a
                    and electrical
                    sign-off FAIL
E30    2026-12-23   change on E26r        func     +45.8  0      +7.6    0         0     n/a
                    (stage)
ML16   2026-12-23   metal on E30, sign-   func     +0.8   0      +7.5    0         0     n/a
                    off: slack PASS,
                    electrical FAIL
ML17   2026-12-23   ML16 with the slew    func     +16.6  0      +5.2    0         0     9,232
                    buffer, whole sign-
                    off FAIL (record
                    only)
ML18   2026-12-23   ML17 with the map in  func     +17.3  0      +5.2    0         0     9,232
                    sorted order
                    (release runs)
V8     2026-12-23   release run on        func     +61.4  0      +7.5    0         0     8,896
                    8ea76ac, three whole
                    sign-offs PASS
                    (frozen design; ECO
                    +58.1 and +5.3,
                    metal +17.3 and
                    +5.2)
V9     2026-12-23   release 1.5 on        func     +61.4  0      +7.5    0         0     8,896
                    738dcd9, as V8, equal
                    by cmp
S1     2026-12-23   mutants, seed 2,      n/a      n/a    n/a    n/a     n/a       n/a   n/a
                    frozen design
S2     2026-12-23   bench, coverage,      n/a      n/a    n/a    n/a     n/a       n/a   n/a
                    mutants, seed 2, with
                    test=corners
S3     2026-12-23   S2 with the default   n/a      n/a    n/a    n/a     n/a       n/a   n/a
                    draw
S4     2026-12-23   bench, coverage,      n/a      n/a    n/a    n/a     n/a       n/a   n/a
                    mutants, ECO design
S5     2026-12-23   bench, coverage,      n/a      n/a    n/a    n/a     n/a       n/a   n/a
                    mutants, metal design
S6     2026-12-23   S5 with the bank 1    n/a      n/a    n/a    n/a     n/a       n/a   n/a
                    priority case
V10    2026-12-23   release 1.6 on        func     +61.4  0      +7.5    0         0     8,896
                    2418e5e, layouts
                    equal to V9's by cmp
====== ============ ===================== ======== ====== ====== ======= ========= ===== =================

The records are ``m1-protocol-models.rst``, ``t1-trial-synthesis.rst``,
``p1-trial-placement.rst``, ``f1-function.rst``, ``b1-first-signoff.rst`` and
``b2-rebuilt-layout.rst``, and ``r1-rtl-freeze.rst`` declares the RTL
freeze. C1 to C5 are recorded together, class by class, in
``c-closure.rst`` (C4 and C5 in its Section 4), the ECO of C5 in
``e1-eco.rst``, the RTL change after the freeze with its layouts C6, E10
and E11 in ``c6-ring-release.rst``, and the release runs in
``v1-release.rst``, ``v2-release.rst`` and ``v3-release.rst``. The clock
tree builds D1 to D3 and K1 to K10, judged at the tree stage on the
placement's estimates, their routed builds C7 to C9 and the ECOs E13 to E15
on C9 are recorded in ``c9-clock-tree.rst``, the ECO as a netlist patch
(E16 and E17, with E15 split by cause) in ``e16-eco-patch.rst``. C9's WNS, hold and area are
from its partial sign-off (timing and logic checks). Release 1.2 is
recorded in ``v5-release.rst``, release 1.3 in ``v6-release.rst``, release
1.4 in ``v7-release.rst``. The
spare cells (C10), the crossbar kept whole (C11) and the trials of the
display priority patch (MT1 to MT5), C12 and the metal-only layouts ML1 and
ML2, and the later attempts at the metal layout's timing (ML3 to ML12, C13
to C18, E20 to E26) are recorded in ``c10-spare-cells.rst``,
the ECO on C10 (E18, E18s) in ``e16-eco-patch.rst``, Section 7. The
layouts of the symbol read change (C19 to C19d, E27 to E30, ML13 to ML18,
and release 1.4's C18r and E26r built again, with F1 to F3) are recorded in
``f1-symbol-read.rst``, and release 1.5 in ``v8-release.rst``. The second
mutant draw and the bench cases that answer it (S1 to S6) are recorded in
``s1-mutant-draws.rst``, and release 1.6 in ``v10-release.rst``. WNS and hold of
the ECO runs are from the ECO stage's extraction. Their WNS and hold of routed runs come from the flow's
extracted timing, those of whole sign-off runs from the sign-off. Area is the cell area of the synthesised netlist
in T1, the placed design area with macros in P1, and the sign-off's cell
area with the utilisation of the core in B1. Hold is at FF from B1 on. The
DRC count of B1 is the sign-off's 158 deck markers and 3 router markers.
