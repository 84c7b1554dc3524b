Release 1.1 rebuilt from its commit
===================================

Release 1.2 lays the top out again from synthesis, while the top's
floorplan and the whole partition must stay as they are in release 1.1. The
reference for both is release 1.1 itself, rebuilt by its own Makefile from
commit 85199ac (Caliper-SFE releases, the release table). Since release 1.2
no longer builds the frozen level ``base`` or the functional ECO, only the
release's own tree can make its routed top.

Build
-----

``flow/release/build.sh`` extracts the commit's tree with ``git archive``
into ``build/releases/1.1/src``, links its ``build`` to
``build/releases/1.1/build`` and runs ``make`` there with the release's own
Makefile. ``flow/release/release.mk`` calls it for the targets
``layout-top gds-part views-part``, which give the partition through its ECO
stage with its GDS and views, release 1.0's top as the level ``base``, and the
release's top by the functional ECO and its ECO stage.

The record's run was ``make -f flow/release/release.mk THREADS=4 release-1.1``
at commit 0cfab54, into an empty ``build/releases/1.1``, with the Makefile not
yet including the file. It took 303 s of wall time, on 2.2 cores on
average with 9.1 GB at its peak, and ended with::

   release: make layout-top gds-part views-part for 85199acfd9037d4cf3dc816e35c148e17b788a1f finished in 303 s

============================  =========
step                          time
============================  =========
partition, floorplan to eco   55 s
partition GDS                 38 s
base top, floorplan to eco    123 s
top functional ECO            7 s
top ECO stage                 40 s
synthesis, views and patch    40 s
============================  =========

A second ``make ... release-1.1`` printed ``Nothing to be done`` at once, and
a second call of the script found the tree complete and the release's make
ran nothing (2.4 s). The script fails on a commit that the clone lacks, and
says so where the clone is shallow, as a depth-1 clone showed.

Every file compared equals the clean ``make signoff`` of release 1.1 at
6915ad4, which ran at 8 threads, so the router gave the same layouts at 4 and
at 8 threads:

===========================  ====================================================================
file                         sha256, rebuild and clean run alike
===========================  ====================================================================
top ``eco.def``              ``730b83fe3b84a56868c202d37c05426e13abfd7e3513d19cf8ab993db7307952``
top ``eco.v``                ``f587f89c0e7097e88b786e189451de51353bcf722663d4447934dfe090de9c77``
top ``eco.odb``              ``9704b76ed99d50e9207f82c7cad277601d193f5554bd2589c934b00ced664096``
top ``functional_eco.def``   ``fee99791c11ede2ebdc5def65a041984171b013d0f3ce945cda2d9790cd0a21b``
base ``eco.def``             ``e7b4cf476367f4665d6e0c1f3ef796d1b8d8d509eafb1e119f55baa5b0052ff7``
top synthesized netlist      ``28c28aea2c4150107737fe1ed6d6c3e39d972504e674c5c5945241df9d38b786``
base synthesized netlist     ``f39f716e28355999ece1e0283dade548c493c912660b1678e1eccb736468d35e``
===========================  ====================================================================

Partition
---------

``checks/partition_match.py build/releases/1.1/build build`` (``checks/level_match.py --level part`` from release 1.3) compares the
partition's files by sha256, the GDS with its dates zeroed by
``flow/eco/gds_hash.py``, since 798 bytes of date differ between two streams
of it. It passed against the working build as it stood after f5b9a15 and
against the clean run's build folder, with these hashes in all three:

=================================  ====================================================================
file                               sha256
=================================  ====================================================================
``syn/part/net/synth.v``           ``4d85660c2f53dd3774357a6d15c33c9f1f4247141475118c995e7ff565e23976``
``sfe_part/eco.odb``               ``c31c38a637629a9d071f85c53d29253f5a6cc027e010e47fa92534335b7946cc``
``sfe_part/eco.def``               ``02a9d39f0e03e68b69b560eec4ae29cba301c813e96ddc880ea67fda12005fd8``
``sfe_part/eco.v``                 ``5bcdd52d08c5a3cd45fe413c355e86981728ca35707543eebf4cdd9a2ef2e584``
``sfe_part/eco.gds``               ``756b9f4c41be7f167dd188ac4eb1a5e1aa0f08f055e1c4f940d82591012c8c46``
``sfe_part/sfe_part.lef``          ``0e92e9b57804e7723c35e78b0085c99b516b6a16933b326b4a3dc4cd0510a38f``
``sfe_part/sfe_part.sdc``          ``6315adafe712fd9db9f6f867eb43ecc36591f6a52b88b17dbee0a790e257eba2``
``sfe_part/sfe_part_slow.lib``     ``9a0a6601c16ff0153b6c66abd7f91c686c5ff4bf6d091caa23d9938219474f25``
``sfe_part/sfe_part_typical.lib``  ``c930087532dee5038240771acd5a7a9e2585e102b518f850f57b9cbd3951189f``
``sfe_part/sfe_part_fast.lib``     ``c3baa2e44e62687f4ba837f2a95a2fadd59d085a893caf3d83b001722be9cb66``
``sfe_part/scan_chains.tsv``       ``5ef90c4c7e8fe5e35bdb0962e5322ada1682a64549b4ff0b381c0e65b8a0ec80``
=================================  ====================================================================

On a copy of these files with byte 90,355 of the slow model changed from
``-`` to ``9`` it failed::

   sfe_part/sfe_part_slow.lib     9a0a6601c16ff0153b6c66abd7f91c686c5ff4bf6d091caa23d9938219474f25  20f8cc952a1494ebff2f44cae86ed3a7921369b2173510688f171f26e13fc410  FAIL
   partition match: FAIL

and it failed with the abstract taken out of the copy (``missing``), and on a
GDS with one byte changed in mid-stream. A change to the library's date
alone passed, as it should.

Floorplan
---------

``checks/floorplan_match.py`` passed the rebuilt top's ``eco.def`` against
itself and against the clean run's::

   item       reference                                        new                                              result
   units      UNITS DISTANCE MICRONS 1000                      UNITS DISTANCE MICRONS 1000                      PASS
   die area   ( 0 0 ) ( 504360 126090 )                        ( 0 0 ) ( 504360 126090 )                        PASS
   core rows  1433 rows, sites (1080 1080) to (503226 124740)  1433 rows, sites (1080 1080) to (503226 124740)  PASS
   tracks     32 grids                                         32 grids                                         PASS
   macros     10 placed                                        10 placed                                        PASS
   pins       705 pins                                         705 pins                                         PASS
   blockages  2                                                2                                                PASS
   grid VDD   51392 shapes                                     51392 shapes                                     PASS
   grid VSS   52822 shapes                                     52822 shapes                                     PASS
   grid vias  17 defined                                       17 defined                                       PASS
   floorplan match: PASS

It failed a copy of the DEF in which the west summary memory stands one site
(54 nm) further east::

   macros     10 placed                                        10 placed                                        FAIL
     macros: u_zone.g_memory\[0\].u_sram.u_macro: fakeram_256x128 FIXED (210600 41004) FN -> fakeram_256x128 FIXED (210654 41004) FN
   floorplan match: FAIL

a copy in which the top edge of ``fetch_valid``'s M7 shape is 1 nm higher::

   pins       705 pins                                         705 pins                                         FAIL
     pins: fetch_valid: shapes [('LAYER M7 ( -16 -34 ) ( 16 35 )',)] -> [('LAYER M7 ( -16 -34 ) ( 16 36 )',)]
   floorplan match: FAIL

and release 1.1's top against release 1.0's (``base``), on the one pin that
1.1 added (``pins: tdo_en not in reference``). It also failed, each with its
reason, on a DEF cut short, one without SPECIALNETS, one whose PINS count is
off by one, one with an unreadable word in a supply path and one with one M9
strap end moved by 1 nm.

The top in the working build, laid out from synthesis by the working tree
after f5b9a15 (``eco.def`` of sha256 ``bb3a56b7…21d475d1d1``), also passed
against the rebuilt release, on every item.

What was not checked
--------------------

The rebuild makes neither the top's GDS nor its views, which the comparison
does not need. The targets ``floorplan-match`` and ``partition-match`` were
run through ``make -f Makefile -f flow/release/release.mk``, before the
Makefile included the file. There, ``partition-match`` passed, and
``floorplan-match`` failed for want of the working build's top DEF, which did
not exist yet. The checks were not run against a finished release 1.2.
