..
   ===========================================================================
   README.rst : table of runs
   ===========================================================================

================
Hoheria-TCC Runs
================

Each run that decided something has a record beside this table. WNS and TNS
are setup figures at the slow corner in mode func, and Hold is the worst
hold slack of the slow and fast corners, all in ns, unless the record says
otherwise (t01 was read in the flow's own mode, t03 is the flow's own
estimate after the tree, and t12 the flow's extraction after its ECO). Area is standard-cell
area in um2.

===== ================ =============== =========== ======= ======= ====== ======== ======= =========== ==================
Run   Level            Stage reached   Commit      WNS     TNS     Hold   Overflow DRC     Area        Record
===== ================ =============== =========== ======= ======= ====== ======== ======= =========== ==================
b01   both             RTL bench       ef04c1f     n/a     n/a     n/a    n/a      n/a     n/a         b01_bench.rst
b02   both             RTL mutants     200f9ad     n/a     n/a     n/a    n/a      n/a     n/a         b02_mutants.rst
q01   tcc_quadrant     placement       be3a3f3     +0.881  0       0.000  not run  not run 349,360     q01_quadrant_place.rst
q02   tcc_quadrant     global route    ec78b7d     +1.052  0       +0.040 3,423    not run 390,800     q02_quadrant_cts.rst
t01   hoheria_tcc      placement       pre-df97fa5 -0.882  -49.6   n/a    not run  not run 361,069     t02_top_place.rst
t02   hoheria_tcc      placement       df97fa5     -0.023  -0.023  +0.047 not run  not run 361,069     t02_top_place.rst
q03   tcc_quadrant     sign-off        f1801dd     -0.283  -0.283  +0.011 0        0       398,667     q03_quadrant_route.rst
t03   hoheria_tcc      global route    f1801dd     -1.67   -84.24  +0.05  no end   not run 427,389     t03_top_cts.rst
t04   hoheria_tcc      global route    this record -0.83   -3.03   +0.04  no end   not run n/a         t04_top_axi_balance.rst
c01   both             RTL checks      this record n/a     n/a     n/a    n/a      n/a     n/a         c01_checks.rst
t05a  hoheria_tcc      global route    pre-c2ee29f +0.09   0       +0.03  no end   not run n/a         t05_top_strip.rst
t05b  hoheria_tcc      global route    pre-c2ee29f +0.03   0       +0.04  no end   not run n/a         t05_top_strip.rst
t05c  hoheria_tcc      detailed route  c2ee29f     +0.07   0       +0.04  0        0       n/a         t05_top_strip.rst
q04   tcc_quadrant     sign-off        c2ee29f     +0.244  0       -0.001 0        0       397,205     q04_quadrant_freeze.rst
q05   tcc_quadrant     ECO, stopped    9da0f70     n/a     n/a     0.000  n/a      156,653 n/a         q04_quadrant_freeze.rst
t06   hoheria_tcc      sign-off        c2ee29f     -0.127  -0.127  -0.074 0        0       n/a         t07_top_route.rst
t07   hoheria_tcc      no-DRC sign-off 1605f17     -0.155  -0.229  -0.086 0        0       432,631     t07_top_route.rst
b03   both             RTL mutants     this record n/a     n/a     n/a    n/a      n/a     n/a         b03_mutant_survivors.rst
t08   hoheria_tcc      global route    e987e36     n/a     n/a     n/a    22       not run n/a         t08_top_margins.rst
t09   hoheria_tcc      detailed route  db9ffa6     n/a     n/a     +0.01  0        0       n/a         t08_top_margins.rst
q06   tcc_quadrant     sign-off        db9ffa6     +0.210  0       +0.041 0        0       398,595     s01_make_signoff.rst
t10   hoheria_tcc      sign-off        db9ffa6     -0.069  -0.069  -0.001 0        0       445,096     s01_make_signoff.rst
q07   tcc_quadrant     sign-off PASS   0e15ae4     +0.210  0       +0.041 0        0       398,595     s01_make_signoff.rst
t11   hoheria_tcc      route, stopped  0e15ae4     n/a     n/a     n/a    0        45      n/a         s01_make_signoff.rst
t12   hoheria_tcc      ECO, own STA    f1a5c65     +0.170  0       +0.046 0        0       n/a         t12_top_antenna_eco.rst
q08   tcc_quadrant     sign-off PASS   f1a5c65     +0.210  0       +0.041 0        0       398,595     s02_make_signoff.rst
t13   hoheria_tcc      sign-off        f1a5c65     +0.121  0       +0.046 0        0       447,230     s02_make_signoff.rst
t14   hoheria_tcc      sign-off OPEN   ada987d     +0.121  0       +0.046 0        0       447,230     s02_make_signoff.rst
q09   tcc_quadrant     sign-off PASS   f0e7a70     +0.210  0       +0.041 0        0       398,595     s02_make_signoff.rst
t15   hoheria_tcc      sign-off PASS   f0e7a70     +0.119  0       +0.059 0        0       447,290     s02_make_signoff.rst
c02   both             trunk classes   f0e7a70     n/a     n/a     n/a    n/a      n/a     n/a         c02_clock_trunk.rst
q10   tcc_quadrant     detailed route  this record n/a     n/a     n/a    0        0       n/a         c02_clock_trunk.rst
q11   tcc_quadrant     detailed route  this record n/a     n/a     n/a    0        0       n/a         c02_clock_trunk.rst
q12   tcc_quadrant     sign-off, part  1a0ebaa     met     n/a     met    0        0       n/a         c02_clock_trunk.rst
q13   tcc_quadrant     final           this record n/a     n/a     n/a    0        0       n/a         c02_clock_trunk.rst
q14   tcc_quadrant     route, stopped  this record n/a     n/a     n/a    0        73      n/a         c02_clock_trunk.rst
t16   hoheria_tcc      detailed route  this record n/a     n/a     n/a    0        0       n/a         c02_clock_trunk.rst
h01   both             hand-off views  this record n/a     n/a     n/a    n/a      n/a     n/a         h01_handoff.rst
c04   hoheria_tcc      balance trials  ea7f869     n/a     n/a     n/a    n/a      n/a     n/a         c04_clock_balance.rst
q15   tcc_quadrant     final, el. only ea7f869     n/a     n/a     n/a    0        0       n/a         c05_trunk_route.rst
q16   tcc_quadrant     antenna step    6bdec0a     n/a     n/a     n/a    n/a      0       n/a         c05_trunk_route.rst
q17   tcc_quadrant     sign-off FAIL   this record +0.258  0       +0.038 0        2       398,353     c05_trunk_route.rst
q18   tcc_quadrant     sign-off PASS   ea7f869     +0.243  0       +0.043 0        0       398,386     s03_release.rst
t18   hoheria_tcc      sign-off PASS   ea7f869     +0.065  0       +0.062 0        0       445,909     s03_release.rst
t19   hoheria_tcc      ECO, stopped    this record n/a     n/a     n/a    0        0       n/a         c05_trunk_route.rst
q19   tcc_quadrant     sign-off FAIL   d5176dc     n/a     n/a     n/a    0        2       n/a         c05_trunk_route.rst
t20   hoheria_tcc      sign-off FAIL   this record n/a     n/a     n/a    0        1599    n/a         c05_trunk_route.rst
t21   hoheria_tcc      sign-off FAIL   cf5e537     -0.006  -0.006  +0.041 0        0       446,145     c05_trunk_route.rst
q20   tcc_quadrant     sign-off FAIL   5cdfd47     n/a     n/a     n/a    0        2       n/a         c06_trunk_default.rst
q21   tcc_quadrant     partial signoff 75ea26b     +0.281  0       +0.042 0        0       n/a         c06_trunk_default.rst
q22   tcc_quadrant     sign-off PASS   75ea26b     +0.281  0       +0.042 0        0       398,413     s04_trunk_clean_run.rst
t22   hoheria_tcc      sign-off FAIL   75ea26b     -0.102  -0.105  +0.020 0        0       448,062     s04_trunk_clean_run.rst
t23   hoheria_tcc      ECO, stopped    this record n/a     n/a     n/a    n/a      n/a     n/a         s04_trunk_clean_run.rst
t24   hoheria_tcc      ECO, stopped    this record n/a     n/a     n/a    0        6       n/a         c07_chain_room.rst
q23   tcc_quadrant     sign-off PASS   e171609     +0.281  0       +0.042 0        0       398,413     s05_chain_room_clean_run.rst
t25   hoheria_tcc      ECO, stopped    e171609     n/a     n/a     n/a    n/a      n/a     n/a         s05_chain_room_clean_run.rst
t25b  hoheria_tcc      ECO, stopped    ba9e598     n/a     n/a     n/a    n/a      n/a     n/a         s05_chain_room_clean_run.rst
t25c  hoheria_tcc      final, no s.o.  this record n/a     n/a     n/a    n/a      0       n/a         s05_chain_room_clean_run.rst
t26   hoheria_tcc      sign-off, part  this record +0.204  0       +0.053 0        n/a     n/a         c08_top_grid_eco.rst
t27   hoheria_tcc      slack only      this record +0.386  0       +0.060 0        n/a     n/a         c08_top_grid_eco.rst
q24   tcc_quadrant     sign-off PASS   4dccca2     +0.281  0       +0.042 0        0       398,413     s06_release_1_1.rst
t28   hoheria_tcc      sign-off PASS   4dccca2     +0.386  0       +0.060 0        0       449,940     s06_release_1_1.rst
q25   tcc_quadrant     sign-off PASS   8e60df8     +0.281  0       +0.042 0        0       398,413     s06_release_1_1.rst
t29   hoheria_tcc      sign-off PASS   8e60df8     +0.386  0       +0.060 0        0       449,940     s06_release_1_1.rst
p01   both             power, window   8e60df8     n/a     n/a     n/a    n/a      n/a     n/a         p01_power_baseline.rst
p02   both             power, tables   8e60df8     n/a     n/a     n/a    n/a      n/a     n/a         p02_power_tables.rst
p03   both             clock tree      f6a0d4d     n/a     n/a     n/a    n/a      n/a     n/a         p03_clock_tree_power.rst
p1    tcc_quadrant     sign-off, part  5577c0d     +0.006  0       +0.027 0        n/a     n/a         p03_clock_tree_power.rst
y1    hoheria_tcc      final, no s.o.  5577c0d     n/a     n/a     n/a    n/a      n/a     n/a         p03_clock_tree_power.rst
p3    tcc_quadrant     sign-off, part  64a82ad     +0.636  0       +0.067 0        n/a     376,969     p03_clock_tree_power.rst
x3    hoheria_tcc      clock tree      64a82ad     -0.56   -1.07   n/a    n/a      n/a     n/a         p03_clock_tree_power.rst
n1    hoheria_tcc      clock tree, neg 7be28ea     n/a     n/a     n/a    n/a      n/a     n/a         p03_clock_tree_power.rst
n2    hoheria_tcc      clock tree, neg 7be28ea     n/a     n/a     n/a    n/a      n/a     n/a         p03_clock_tree_power.rst
q26   tcc_quadrant     sign-off PASS   64a82ad     +0.636  0       +0.067 0        0       376,969     s07_release_1_2.rst
t30   hoheria_tcc      sign-off FAIL   64a82ad     +0.351  0       +0.037 0        0       n/a         s07_release_1_2.rst
q27   tcc_quadrant     sign-off PASS   7be28ea     +0.636  0       +0.067 0        0       376,969     s07_release_1_2.rst
t31   hoheria_tcc      sign-off PASS   7be28ea     +0.579  0       +0.010 0        0       414,558     s07_release_1_2.rst
q28   tcc_quadrant     sign-off PASS   7be28ea     +0.636  0       +0.067 0        0       376,969     s07_release_1_2.rst
t32   hoheria_tcc      sign-off PASS   7be28ea     +0.579  0       +0.010 0        0       414,558     s07_release_1_2.rst
x1    tcc_quadrant     views           pre-7134a93 n/a     n/a     n/a    0        n/a     386,460     c09_spares_and_branches.rst
xt1   hoheria_tcc      final           pre-7134a93 n/a     n/a     n/a    0        n/a     n/a         c09_spares_and_branches.rst
xt2   hoheria_tcc      clock tree      pre-7134a93 n/a     n/a     n/a    n/a      n/a     n/a         c09_spares_and_branches.rst
g3    hoheria_tcc      final, extract  pre-7134a93 +0.636  0       +0.061 0        n/a     n/a         c09_spares_and_branches.rst
g4    hoheria_tcc      final, extract  pre-05a0572 +0.658  0       +0.043 0        n/a     n/a         c09_spares_and_branches.rst
q29   tcc_quadrant     sign-off PASS   7134a93     +0.253  0       +0.058 0        0       386,710     s08_spares_clean_run.rst
t33   hoheria_tcc      sign-off PASS   7134a93     +0.714  0       +0.021 0        0       430,151     s08_spares_clean_run.rst
z1    hoheria_tcc      final, extract  pre-27e85e2 +0.124  0       +0.030 0        n/a     n/a         c09_spares_and_branches.rst
xe1   hoheria_tcc      timing checks   27e85e2     +0.669  0       +0.055 0        n/a     n/a         c09_spares_and_branches.rst
z5    hoheria_tcc      ECO, extract    pre-df3922a +0.090  0       -0.001 0        n/a     n/a         c09_spares_and_branches.rst
q30   tcc_quadrant     sign-off PASS   27e85e2     +0.253  0       +0.058 0        0       386,710     s09_second_clean_run.rst
t34   hoheria_tcc      sign-off PASS   27e85e2     +0.399  0       +0.052 0        0       426,275     s09_second_clean_run.rst
a1    tcc_quadrant     views           pre-cb2ca64 +0.518  0       n/a    n/a      n/a     n/a         c10_clock_slew_and_trim.rst
a2    hoheria_tcc      final, check    pre-799e487 +0.529  0       +0.056 0        n/a     n/a         c10_clock_slew_and_trim.rst
a3    hoheria_tcc      clock tree      pre-799e487 +0.148  0       n/a    n/a      n/a     n/a         c10_clock_slew_and_trim.rst
a4    hoheria_tcc      ECO, check      pre-799e487 +0.461  0       +0.062 0        n/a     n/a         c10_clock_slew_and_trim.rst
a5    hoheria_tcc      clock tree      pre-799e487 +0.081  0       n/a    n/a      n/a     n/a         c10_clock_slew_and_trim.rst
a6    hoheria_tcc      clock tree      pre-a277694 +0.182  0       n/a    n/a      n/a     n/a         c10_clock_slew_and_trim.rst
q31   tcc_quadrant     views, stopped  a277694     +1.298  0       n/a    n/a      n/a     n/a         s10_candidate_attempt.rst
q32   tcc_quadrant     sign-off PASS   50254b4     +1.324  0       +0.039 0        0       388,058     s10_candidate_attempt.rst
t36   hoheria_tcc      sign-off PASS   50254b4+fix +0.289  0       +0.050 0        0       440,371     s10_candidate_attempt.rst
q33   tcc_quadrant     sign-off PASS   0a5c3a0     +1.324  0       +0.039 0        0       388,058     s11_release_1_3_candidate.rst
t37   hoheria_tcc      sign-off PASS   0a5c3a0     +0.688  0       +0.059 0        0       440,248     s11_release_1_3_candidate.rst
q34   tcc_quadrant     sign-off PASS   01c7c01     +1.324  0       +0.039 0        0       388,058     s11_release_1_3_candidate.rst
t38   hoheria_tcc      sign-off PASS   01c7c01     +0.688  0       +0.059 0        0       440,248     s11_release_1_3_candidate.rst
pt2   hoheria_tcc      global route    265ac37     n/a     n/a     n/a    0        n/a     n/a         s11_release_1_3_candidate.rst
m1    hoheria_tcc      metal ECO, chk  t37 copy    +0.670  0       +0.057 n/a      1       n/a         c11_metal_eco_trial.rst
===== ================ =============== =========== ======= ======= ====== ======== ======= =========== ==================
