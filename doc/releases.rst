Caliper-SFE releases
====================

Each release is a commit of this repository. The repository has no tags, so
you find a release by the commit below and check it out by its hash. Every
result of a release is rebuilt from that commit with ``make signoff``.

=======  =======  ==============================================  ==============================================
release  commit   sign-off runs                                   changes
=======  =======  ==============================================  ==============================================
1.0      967319c  the clean ``make signoff`` at 8a4f7d1, whose    first release: both levels signed off in all
                  layouts the release has, and ``signoff run      modes, BIST through the TAP, 24 scan chains,
                  --release`` of each level on 967319c            hand-off views
                  (``runs/signoff_release.rst``)
1.1      85199ac  the clean ``make signoff`` at 6915ad4, whose    output ``tdo_en`` by a functional ECO of the
                  layouts the release has, and ``signoff run      routed top (``eco/``), clock transition
                  --release`` of the partition on ddf31f1 and     limit, TAP and BIST reset runs, sign-off
                  of the top on 85199ac                           faults for the own checks
                  (``runs/signoff_release_1_1.rst``)
=======  =======  ==============================================  ==============================================

Release 1.0
-----------

Commits from 8a4f7d1 to 967319c changed only documents, the unit
testbenches, the hand-off scripts and the recorded figures, none of which a
layout stage reads, so the layouts of 967319c are those of the clean run
at 8a4f7d1. Its limits and open items are given in the README, section
Release 1.0.

Release 1.1
-----------

Commits from 6915ad4 to 85199ac changed only the recorded figures,
documents, the hand-off's collection script and the top's hand-off fault,
none of which a layout stage or the partition's sign-off reads, so the
layouts of 85199ac are those of the clean run at 6915ad4 and the
partition's release run on ddf31f1 stands. Release
1.0's RTL, bench and scripts are frozen in the tree, and make rebuilds its
top byte for byte as the level ``base``, from which the release's top is
made. Its figures and open items are given in the README, section Release
1.1.
