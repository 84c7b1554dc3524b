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
=======  =======  ==============================================  ==============================================

Release 1.0
-----------

Commits from 8a4f7d1 to 967319c changed only documents, the unit
testbenches, the hand-off scripts and the recorded figures, none of which a
layout stage reads, so the layouts of 967319c are those of the clean run
at 8a4f7d1. Its limits and open items are given in the README, section
Release 1.0.
