Run R1: both partitions rebuilt from the committed flow
========================================================

The partitions' databases of runs F9 and F10 were built at 4 threads
before later commits changed files that their stages read: the stage
scripts of synthesis (registers named ``*_copy`` kept apart), placement
(the level's ``repair_design`` arguments), routing (the incremental global
route's congestion, and a level's choice of setup repair there) and
stream-out (mirrored hardened blocks), and each partition's setup file
after its last build. Every stage keys its inputs by content, so a build
from a clean checkout would have built both partitions again, and the top
again on their views.

Run R1 built both partitions again from synthesis to their views with the
committed files, in build folders of their own at 4 threads:

    make BLOCK=rpu_bank BUILD_DIR=build/rb_bank VIEWS_DIR=build/rb_views VIEW_SOURCE=6_final NUM_THREADS=4 gds views
    make BLOCK=rpu_scoreboard BUILD_DIR=build/rb_scoreboard VIEWS_DIR=build/rb_views VIEW_SOURCE=6_final NUM_THREADS=4 gds views

Compared file by file with the databases that runs F9 and F10 signed off
(``cmp``):

==========================================  ============  ==============
File                                        rpu_bank      rpu_scoreboard
==========================================  ============  ==============
``1_synth.v`` to ``5_route.odb``            equal         equal
``6_final.odb``, ``6_final.v``              equal         equal
``6_final.spef``                            equal but     equal but
                                            its date      its date
``6_final.gds``                             equal but     equal but
                                            the dates of  the dates of
                                            its records   its records
views: LEF, Liberty slow, typical, fast     equal         equal
==========================================  ============  ==============

The GDS files were compared record by record with the dates of the
library and of each structure left out (4,127,338 and 4,002,416 records).
The bank was built a second time after the route stage's change of
commit ``20b4839`` reached its scripts, with the same result. The signed-off databases
and views are thus what the committed flow builds, and the build cache
holds the stamps of run R1 for them, so that ``make signoff`` from a clean
checkout does not build the partitions again.
