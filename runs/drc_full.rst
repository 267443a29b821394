DRC with the extra rules
========================

The sign-off configuration leaves the PDK's extra DRC rules out, as the sign-off command allows above
10,000 cells, because they take over half an hour at this size. ``make drc-full`` runs the drc check
once with them: it writes a copy of the configuration with ``extra_rules = true`` into
``build/drc_full/config`` and runs ``signoff run ... --only drc -j 4`` into ``build/drc_full/out``.

The run recorded here checked the final layout of the closure, the GDS with SHA-256 d2f65cbe...4f652
(``build/drc_full/gds.sha256``), built with the flow of commit 3d546a3 with the scan inputs timed and the
ECO's hold margin at 0.08 ns (``make finish FLOW_DIR=build/flow_scan``). It ran from 18:18 to 18:51 UTC
on 2026-12-25. The GDS has since been written without dates (commit "Write the GDS without dates"); the
rebuilt final GDS (SHA-256 acb62f0f...1f6c) comes from the same DEF byte for byte and differs from the
checked one only in the 1,104 bytes of structure dates, which no rule reads.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1961 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   deck: ran 862 KLayout rules; markers in build/drc_full/out/drc

.. list-table::
   :header-rows: 1

   * - part of the deck
     - markers
     - minutes, one core each
   * - main rules, in tiles
     - 0
     - 5.5
   * - extra rules, six parts
     - 0
     - 5.8 to 27.4
   * - whole run, 4 cores
     - 0
     - 32.7

Nothing broke, so nothing was fixed and no row went to signoff/pending. The black-boxed SRAMs and
the density rules were not checked, as in the regular run. The regular configuration keeps
``extra_rules = false``, so ``make signoff`` and the release run leave the extra rules out; run
``make drc-full`` after any change to the layout.

An earlier start of the same target, on the layout before the scan inputs were timed, was stopped
when that layout was replaced, and gave no result.

Release 1.1 layout
------------------

``make drc-full`` ran again on the release 1.1 layout (commit 2b386f5, built in the working copy at
eight threads), from 01:55 to 02:31 UTC on 2026-12-26. Its GDS (SHA-256 be66d825...) equals, byte for
byte, the one that the 1.1 release run built from a clean checkout.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2207 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   deck: ran 862 KLayout rules; markers in build/drc_full/out/drc

No marker, so nothing was fixed.

Release 1.2 layout
------------------

``make drc-full`` ran on the release 1.2 layout (commit f55d8a3, built in the working copy at eight
threads), from 05:37 to 06:15 UTC on 2026-12-26. Its GDS (SHA-256 414d72d6...) equals, byte for
byte, the one that the 1.2 release run built from a clean checkout.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2284 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   deck: ran 862 KLayout rules; markers in build/drc_full/out/drc

No marker, so nothing was fixed.

Release 1.3 layout
------------------

``make drc-full`` ran on the release 1.3 layout (built in the working copy at eight threads from the
same sources as the release commit 566e7a7), from 10:11 to 10:41 UTC on 2026-12-26. Its GDS (SHA-256
614f712e...) equals, byte for byte, the one that the 1.3 release run built from a clean checkout.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1757 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   deck: ran 862 KLayout rules; markers in build/drc_full/out/drc

No marker, so nothing was fixed.

Release 1.3.1 layout
--------------------

``make drc-full`` ran on the patched release 1.3.1 layout (``build/patched``, built in the working
copy from commit 64f3064's patch on the base rebuilt from 566e7a7), from 14:02 to 14:34 UTC on
2026-12-26. Its GDS has the SHA-256 sum 3c015939... (``build/drc_full/gds.sha256``).

.. code-block:: text

   PASS  drc          3 of 3 items passed, 1912 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   deck: ran 862 KLayout rules; markers in build/drc_full/out/drc

No marker, so nothing was fixed.

Release 1.4 layout
------------------

``make drc-full`` ran on the release 1.4 layout in the release run's own clean checkout (commit
2e506d9, ``build/flow``), from 19:29 to 20:12 UTC on 2026-12-26, beside the release run. Its GDS has
the SHA-256 sum f6bd194d... (``build/drc_full/gds.sha256``), the release GDS.

.. code-block:: text

   PASS  drc          3 of 3 items passed, 2549 s
           note: black boxes, not checked inside: RM_IHPSG13_1P_1024x64_c2_bm_bist, RM_IHPSG13_1P_512x64_c2_bm_bist (the kit's)
           note: density was not checked
   deck: ran 862 KLayout rules; markers in build/drc_full/out/drc

No marker, so nothing was fixed.
