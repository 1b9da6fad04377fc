..
   ===========================================================================
   README.rst : table of runs
   ===========================================================================

============
Hoheria-TCC Runs
============

Each run that decided something has a record beside this table. Timing is
setup and hold worst slack at the slow corner in mode func unless the
record says otherwise, in ns. Area is standard-cell area in um2.

===== ================ =============== =========== ======= ======= ====== ======== ======= =========== ==================
Run   Level            Stage reached   Commit      WNS     TNS     Hold   Overflow DRC     Area        Record
===== ================ =============== =========== ======= ======= ====== ======== ======= =========== ==================
b01   both             RTL bench       ef04c1f     n/a     n/a     n/a    n/a      n/a     n/a         b01_bench.rst
q01   tcc_quadrant     placement       be3a3f3     +0.881  0       +0.001 not run  not run 349,360     q01_quadrant_place.rst
t01   hoheria_tcc      placement       pre-df97fa5 -0.882  -49.6   n/a    not run  not run 361,069     t02_top_place.rst
t02   hoheria_tcc      placement       df97fa5     -0.023  -0.023  +0.193 not run  not run 361,069     t02_top_place.rst
===== ================ =============== =========== ======= ======= ====== ======== ======= =========== ==================
