Released files held by digests
==============================

The released levels were held to copies of release 1.3's GDS files (22 MB,
compressed) kept in the repository. They are now held to a list of digests
in ``tests/fixtures/released``, and no file of a release is needed to check
a rebuild. The list covers the final DEF, netlist and GDS of all three
levels, ``acx`` and ``acx_eco1`` from release 1.3 (commit ``638b004``) and
``acx_compact`` from release 1.4 (commit ``b4db453``), each taken from the
clean build of its release.

The DEF and netlist keep their md5. The GDS cannot be held by its bytes,
because the GDS writer stamps the library and every structure with the time
of writing. Two builds of the same layout differed in 2,946 bytes (``acx``,
release 1.3 against the working tree) and 2,934 bytes (``acx_compact``,
release 1.4 against the working tree), all in those dates. The GDS merge was
left as it is, so no released level's GDS changed. The GDS digest
(``scripts/gds_digest.py``) is a sha256 over a text of the layout's content
instead: the database unit, then every cell by name, its shapes by layer and
datatype and its instances with their transformation, array and properties,
each group sorted. Each polygon contour starts at its leftmost lowest point. Dates and
record order are not read.

Digest against strmcmp
----------------------

strmcmp compared each working-tree GDS with the one of its release build,
and each changed copy with its original. Files that it finds equal have one
digest, and the moved shape gives another.

.. list-table::
   :header-rows: 1

   * - GDS
     - Bytes
     - strmcmp
     - Layout digest
   * - ``acx``, release 1.3, 1.4 and working tree, and the 1.3 file kept before
     - differ (dates)
     - equal (1.3 against working tree)
     - ``d223ed66...``
   * - ``acx_eco1``, release 1.3, 1.4 and working tree, and the 1.3 file kept before
     - differ (dates)
     - equal (1.3 against working tree)
     - ``410f6593...``
   * - ``acx_compact``, release 1.4 and working tree
     - differ (dates)
     - equal (1.4 against working tree)
     - ``b7c68ee9...``
   * - ``acx_compact`` written again with cells, layers, shapes and instances
       inserted in reverse order
     - 53.7 million bytes differ
     - equal (against working tree)
     - ``b7c68ee9...``
   * - ``acx_eco1`` with one top-level shape on layer 8/0 moved 0.48 um
     - differ
     - "Paths differ for layer 8/0 in cell acx"
     - ``56fdd6c9...``

The digests of the two compressed 1.3 files agree with the list, so removing
them loses nothing that the list does not hold.

The comparison
--------------

``scripts/released_compare.sh`` reads the list and checks each file of the
working tree's builds. A missing file, a GDS that cannot be read, a digest
script that fails or prints no digest, an unknown kind and a short line are
each a FAIL. On the working tree it ran in 78 s:

.. code-block:: text

   PASS build/acx/final/acx.def: md5 49c5789660117bcc2a7dedfe82311764 as released
   PASS build/acx/final/acx.v: md5 3f80ec3d6eda352cd2235360ea3c732a as released
   PASS build/acx/final/acx.gds: layout d223ed666f829c7cc712890aa8b5a590415eca8062391f3961b2abfbfe103a44 as released
   PASS build/acx_eco1/final/acx.def: md5 c2c404fa1311754067f38b721934ed04 as released
   PASS build/acx_eco1/final/acx.v: md5 7635fe7e143fb855d3e6c8e5e67539b8 as released
   PASS build/acx_eco1/final/acx.gds: layout 410f65931e04984b41b0382934fb9b6a320c44b670a53509a9a13cbc46771a01 as released
   PASS build/acx_compact/final/acx.def: md5 591c8777578b27d15f312d03319b46d3 as released
   PASS build/acx_compact/final/acx.v: md5 2be7c827ab36662c6f9e7be998865c44 as released
   PASS build/acx_compact/final/acx.gds: layout b7c68ee975a5faf4b546810503a9578df6062e1456ac542ced4b84b8eeef12c8 as released

``tests/cases/released_bad`` builds two trees of copies and links. The first
has the ``acx`` DEF with one component 0.48 um further east, the
``acx_eco1`` GDS with one shape moved 0.48 um, and the ``acx_compact`` GDS
written again unchanged. The second has a GDS cut off after 1 MB and no
netlist. The test passes only if exactly the changed files fail and the seven
others, the rewritten GDS among them, pass. It ran in 106 s:

.. code-block:: text

   released_bad: PASS, the comparison fails on a changed DEF, a moved shape, a cut-off GDS and a missing file
   FAIL build/acx/final/acx.def: md5 a36eeb0058ef2086d5e2e482aff72a25, released 49c5789660117bcc2a7dedfe82311764
   FAIL build/acx_eco1/final/acx.gds: layout 56fdd6c9e2fe700776bf9cae4faddaaa3c8267ffbc76f9a5f972d3cac44b240c, released 410f65931e04984b41b0382934fb9b6a320c44b670a53509a9a13cbc46771a01
   FAIL build/acx/final/acx.v: missing
   FAIL build/acx/final/acx.gds: no layout digest (exit 1)
       gds_digest: Unexpected end-of-file (position=999978, record number=79284, cell=RM_IHPSG13_1P_ROWREG6$1), ...

With the changed DEF's md5 put into a copy of the list, the test failed as it
must ("the changed DEF is not found"). An empty list, a missing list, an
unknown digest kind, a short line and a digest script that could not start
each made the comparison fail.

Run times
---------

The layout digest of one final GDS (75 to 77 MB, 490 cells, about 600,000
shapes and 640,000 instances) took 17 to 31 s and 450 MB on one core, with
the machine's load near 14 from other work. Reading the file is about 4 s of
that. strmcmp took 12 s for a pair.

Not done: no level was rebuilt for this change, because no input of any
build stage changed. The comparison ran on the working tree's existing
builds, and ``make released-compare`` itself was not run, because its rule
still names the removed folder until the Makefile is changed.
