base-checks-1: base-layer digest and comparison
================================================

Release 1.4 must leave the base layers of release 1.3 as they are, and 1.3
must keep every cell of 1.2 in its place. We ran the new targets of
``mk/base.mk`` (commits 7449fee, 29682ad and d50df55) on the final layouts
of release 1.2 in both copies that hold them, and on the development
build's partition with spare cells, which is not a release. Every output
went to a scratch folder outside the build, with four threads.

.. list-table:: Layouts read
   :header-rows: 1

   * - layout
     - sha256 (first 12)
   * - release 1.2 partition, ``skua_lane.def``
     - a8352fc4d974
   * - release 1.2 partition, ``skua_lane_filled.gds``
     - 9c60318af536
   * - release 1.2 top, ``skua_ldm.def``
     - d1255ccc3757
   * - release 1.2 top, ``skua_ldm_filled.gds``
     - 21a143e91381
   * - development build partition with spares (final stage of 20:57)
     - 28e8bdba839f

The development copy of release 1.2 was being rebuilt while we worked. Its
top DEF and both filled GDS files were copied before they changed and are
byte for byte those of the release copy. Its partition DEF had already been
replaced by the spare version in the table, so that copy's release 1.2
partition DEF was not read.

Digests of release 1.2
----------------------

.. code-block:: text

   make base-digest LEVEL=skua_lane DIGEST=<scratch>/skua_lane.digest BASE_LANE_DEF=<rel>/... BASE_LANE_GDS=<rel>/...
   base digest skua_lane: 21 s
   pass base_digest: skua_lane written to <scratch>/skua_lane.digest, 75934 components, 16 base layers
   base digest skua_ldm: 56 s
   pass base_digest: skua_ldm written to <scratch>/skua_ldm.digest, 83689 components, 16 base layers

The top's digest from the development copy is identical to the one from
the release copy, and the partition's layer lines are identical too. Since
the files were identical, this was expected. The stronger test is that the
hash ignores the file's structure: the partition's base layers, flattened
into one cell named ``restructured_flat`` with the shapes in reverse
order, and written again by KLayout (735 MB), compared equal to the
release digest. A digest written on one thread is identical to the one on
four.

.. list-table:: Times with four threads, on a machine shared with other runs
   :header-rows: 1

   * - run
     - partition
     - top
   * - ``base-digest``
     - 14 to 21 s
     - 56 to 79 s (93 s before the text of the merged shapes was moved
       into the tile threads), 1.8 GB
   * - ``check-base-digest``, release 1.2 against its own digests
     - 19 s, pass
     - 74 s, pass
   * - ``check-base-layers``, release copy against development copy
     - 34 s, pass
     - 124 s, pass, 0.4 GB

On the top, the merge of Cont (22.9 million shapes into 10.6 million
pieces) takes about half of the time.

Spare partition against the release 1.2 digest
----------------------------------------------

The development partition with spares (its DEF, and the release 1.2 filled
GDS, since that build had not drawn the fill again) was compared with the
release 1.2 digest. No cell moved. The 368 spare cells and 355 fill cells
were added, 448 fill cells were removed and 136 fill cells took another
size:

.. code-block:: text

   components with another master: 136, of which 136 fill or decap
   components added: 723, of which 355 fill or decap
     spare_c00_and2_1_0 sg13g2_and2_1 at (237600 79380) N
   components removed: 448, of which 448 fill or decap
   FAIL base_digest: skua_lane differs from <scratch>/skua_lane.digest: components moved 0, with another master 136, added 723, removed 448; layers differing: none

Fill cells are components of the DEF, so a digest of release 1.2 can never
pass on 1.3. The digests committed at 1.3 are those that 1.4 is held to.

Failing inputs
--------------

The bad inputs were made from the release 1.2 partition by ``make
check-base-digest-bad`` (47 s) and ``make check-base-layers-bad`` (38 s).
Both targets passed, because every case failed as it must:

.. list-table::
   :header-rows: 1

   * - bad input
     - result
   * - DEF with ``_10949_`` (``sg13g2_xnor2_1``) moved one site (0.48 um)
       in x, GDS with one Activ shape of the ``sg13g2_dlygate4sd1_1`` at
       (4.8, 3.78) um moved 5 nm in x
     - FAIL, components moved 1, with another master 0, added 0, removed 0,
       layers differing: Activ 1/0
   * - a DEF that does not exist
     - FAIL, ``missing.def is missing``
   * - the digest without its layer lines
     - FAIL, ``holds no base layer``
   * - the DEF cut 1,000 lines before ``END COMPONENTS``
     - FAIL, ``ends inside its COMPONENTS section``
   * - the release digest compared with a time limit of 5 s
     - stopped with status 142 by the script's own alarm
   * - base-layer comparison of the GDS with the moved Activ shape
     - FAIL, 1 of 16 base layers differ: Activ 1/0 (0.007400 um2)
   * - base-layer comparison with a GDS that does not exist
     - FAIL, ``missing.gds is missing``

.. code-block:: text

   layer                  shapes A   shapes B    A xor B um2   pieces
   Activ 1/0               2974980    2974980       0.007400        3
       (7.695 4.370) to (7.700 4.690)
       (8.505 4.370) to (8.510 5.110)
       (6.930 4.690) to (6.935 5.110)

The moved Activ shape was written into a copy of its cell, with a new cell
name and a new GDS header, and every other base layer of that file hashed
as before. After commit 2c7ac53, which changed only error handling and the
level's default, the partition's comparison with its release 1.2 digest and
both bad targets were run again with the same results.

Not run
-------

The digests of release 1.3 are not written, because 1.3 has no final
layouts yet, so ``make check-base-digest`` with its defaults fails on the
missing ``eco/`` digests. The seen-to-fail cases were run on the partition
only. The base-layer comparison was not run on a pair that differs at the
top. The first run of ``check-base-digest-bad`` ended after 39 s with make
reporting ``Terminated``, during the comparison of the moved inputs. We did
not find what sent the signal. Run again alone, the target passed.
