GDS merge: one copy of each kit cell
====================================

Run ``gds-merge-01`` took release 1.1's layouts (commit ``237c0cb``, the
release build) through the fixed GDS merge, checked the cell names of both
levels' GDS, and ran the kit's DRC and LVS decks once on the merged top with
the four slices inside. The merge is that of commit ``a1749a6``, and the
checks ran from the working tree after it. Every file named here without a
folder is in the run's work folder ``/var/cache/nanay/s14/gds``.

Cause
-----

The top's merge reads the DEF with the LEF/DEF reader and takes each placed
cell's layout from the GDS files it is given: the kit's standard cells, the
three SRAMs of the top and the slice's own GDS. The slice's GDS already holds
its standard cells and its 256x32 SRAM, with all their subcells. The reader
keeps the first cell of a name and renames a later one to ``NAME$1``, so the
slice came in with a second copy of every kit cell it uses, and ``srch_slice``
placed those copies rather than the kit's. The finding named the SRAM
(``RM_IHPSG13_1P_256x32_c2_bm_bist$1``), but the standard cells and the
slice's via cells were copied in the same way.

The three SRAM GDS files of the kit also share 77 subcell names, and 69 of
them have different content from one file to the next (text alignment and
the via cells they place). Those must stay apart, so a rename is not a fault
in itself. Only a second copy of one content is.

Fix
---

``flow/common/merge_gds.py`` now reads each of the kit's GDS files on its
own first and keeps a content digest of every cell: its shapes per GDS layer
and datatype with their properties, boxes taken as polygons, and its
instances through the digest of the cell each one places, so that two copies
compare equal whatever their subcells are called. After the DEF is read,
cells of one base name (``NAME`` and ``NAME$n``) and one digest are folded
into the cell that keeps the plain name, the instances of the copies are
moved onto it, and the copies are deleted. The merge then fails if a cell
under a kit name matches none of the kit's versions of that name, so a slice
that carries an edited kit cell stops the merge instead of going into the
hand-off.

``proc merge_gds`` in ``flow/common/handoff.tcl`` passes the slice's GDS
apart from the kit's files (``-rd blocks=``), since the merge must know which
files are the kit's.

The fixed merge ran on release 1.1's inputs with the arguments that the proc
passes (``merge_top.sh`` and ``merge_slice.sh``, logs ``merge_top.log`` and
``merge_slice.log``)::

  merge_gds: folded 288 copies into the cells of their name, such as M1_GatPoly_CDNS_7558032930748$1, ...
  merge_gds: wrote /var/cache/nanay/s14/gds/nanay_srch.gds, 362 cells, 362278 vias in the top cell

The top merge took 28 s and 0.86 GB. At the slice level there is nothing to
fold, and the slice's GDS comes out as before. The content digests of
``nanay_srch`` and ``srch_slice`` in the fixed GDS equal those of release
1.1's GDS (``compare_digests.py``, logs ``compare_top.log`` and
``compare_slice.log``), so the fix changes no shape and no placement, only
which cell an instance points to.

With a copy of the slice's GDS whose ``sg13g2_inv_1`` carries one extra
Metal1 box as the block, the merge fails (``manual/merge_edited.log``)::

  ERROR: RuntimeError: merge_gds: 1 cells differ from the kit's, such as sg13g2_inv_1$1

Cell-name check
---------------

``scripts/check_gds_cells.py`` reads a level's GDS, the kit's GDS files of
the level and the GDS of any block it places, and gives each cell an owner
by these rules, in this order:

.. list-table::
   :header-rows: 1

   * - owner
     - cell
   * - top
     - the level's top cell, which must be the only top cell
   * - kit
     - a cell whose name, less a ``$n`` suffix, is a cell of the standard-cell
       GDS or of an SRAM GDS of the level, with the content of one of the
       kit's versions of that name
   * - slice
     - a cell of the slice's GDS under a name that no kit file holds, with
       the same content as there (``srch_slice`` and its via cells)
   * - top
     - a via cell that the DEF reader writes for the level's own wiring: a
       leaf cell named ``VIA_*``, placed in the top cell itself, that no kit
       or block file holds

The check fails, naming each cell, on a cell with no owner, on a cell under a
kit name that matches none of the kit's versions, on a cell whose content
equals another cell of the same base name (a second copy), and on a missing
or unreadable file. At the slice level the slice's via cells are the top's by
the last rule. Content is compared with the same kind of digest as in the
merge, written again in the check so that the check does not lean on the
merge's code.

The own checks run it on both levels' GDS (``make own-checks``, after the
view check), and ``tests/own_checks/run.sh`` has the case ``gds_foreign``: the
slice's GDS with a cell ``nanay_logo`` of one TopMetal1 box placed in
``srch_slice``. It fails as it should (``own_fail/gds_foreign.log``)::

  check_gds_cells: FAIL: srch_slice: nanay_logo is owned by neither the kit, the slice nor the top

By hand, a missing file, a file that is not a GDS and an ``sg13g2_inv_1``
with an extra box each failed with a line of their own (``manual/``).

Results on release 1.1 and on the fixed merge:

.. list-table::
   :header-rows: 1

   * - GDS
     - cells
     - kit
     - slice
     - top
     - no owner
     - second copies
     - result
   * - release 1.1 slice (``build/srch_slice/srch_slice.gds``)
     - 217
     - 195
     - 0
     - 22
     - 0
     - 0
     - PASS
   * - release 1.1 top (``build/nanay_srch/nanay_srch.gds``)
     - 698
     - 655
     - 38
     - 5
     - 0
     - 288
     - FAIL
   * - fixed merge, top (``nanay_srch.gds``)
     - 362
     - 335
     - 22
     - 5
     - 0
     - 0
     - PASS

The top GDS in ``build/handoff`` is the same file as the one in
``build/nanay_srch`` (one SHA-256) and gives the same listing. Of release
1.1's 698 cells, 350 carry a ``$n`` suffix. 288 of them are second copies:
the 256x32 SRAM itself, 213 SRAM subcells, 58 standard cells and 16 of the
slice's via cells. The other 62 are the kit's own SRAM subcell versions that
share a name, and they are kept in the fixed merge too. No cell of release
1.1 is foreign to the kit, the slice and the top. The listing is
``gds_cells_1.1.txt``, the full tables ``cells_top_1.1.tsv`` and
``cells_top_fixed.tsv``, the check's lines ``check_top_1.1.log``, for
example::

  check_gds_cells: FAIL: nanay_srch: RM_IHPSG13_1P_256x32_c2_bm_bist$1 is a second copy of kit cell RM_IHPSG13_1P_256x32_c2_bm_bist
  check_gds_cells: FAIL: nanay_srch: sg13g2_a21o_1$1 is a second copy of kit cell sg13g2_a21o_1
  check_gds_cells: FAIL, 288 faults in /work/main/build/nanay_srch/nanay_srch.gds (698 cells: kit 655, slice 38, top 5, none 0)

Release 1.1's build still holds the old top GDS, so ``make own-checks`` fails
at this check until the top's finish stage has merged its GDS again.

DRC and LVS with the slices inside
----------------------------------

Sign-off's own runs treat ``srch_slice`` and the SRAMs as black boxes at
the top. This run checked the fixed merge's ``nanay_srch.gds`` flat with the
kit's KLayout decks, the four slices and all twelve SRAM instances inside.

DRC
~~~

The kit's deck with the sign-off configuration for over 10,000 cells (extra
rules off, as ``[decks] extra_rules = false`` sets), four processes of one
thread each (``drc.sh``)::

  python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/run_drc.py --path=nanay_srch.gds \
    --topcell=nanay_srch --run_dir=drc --mp=4 --density_thr=1 --disable_extra_rules --run_mode=deep

It ran from 22:59 to 00:26 UTC (1 h 27 min, 5,243 s by the deck's own
count), with 8.0 GB at most in one process and 7.6 GB at most for all of
them in the once-a-minute samples (``drc.log``, ``drc.mem``). The 38 rule files (37 tables and the density
deck) hold 608 rules. The deck ends with ``KLayout DRC Check Failed`` on 12
of them, counted from ``drc/nanay_srch_nanay_srch_full.lyrdb``
(``drc_counts.py``, ``drc_counts.txt``):

.. list-table::
   :header-rows: 1

   * - rule
     - markers
     - what it is
   * - AFil.g
     - 1
     - global Activ density 34.31%, minimum 35%
   * - M1.j, M2.j, M3.j, M4.j
     - 1 each
     - global Metal1 to Metal4 density 27.29%, 10.58%, 16.30%, 15.23%,
       minimum 35%
   * - TM1.c, TM2.c
     - 1 each
     - global TopMetal1 density 20.35% and TopMetal2 0%, minimum 25%
   * - M1Fil.h, M2Fil.h, M3Fil.h, M4Fil.h
     - 3, 51, 50, 50
     - 800 um windows under 25% metal with fill
   * - metal1_pin_Offgrid
     - 7,680
     - Metal1 pin shapes of the kit's SRAMs off the 5 nm grid: 512 in each
       of the nine 256x32 instances, 1,024 in each of the two 512x64
       instances and 1,024 in the 64x64 instance

The density markers follow from a layout without metal fill, which this
block does not carry. Every off-grid marker lies inside an SRAM instance, on
the SRAMs' own pin shapes (checked by instance outline). No other rule has a
marker, so apart from these the slices placed in the top, the top's wiring
over them and the SRAMs inside them are clean against the kit's main rules.

LVS
~~~

The schematic is the routed netlists with power pins
(``build/nanay_srch/nanay_srch_power.v`` and
``build/srch_slice/srch_slice_power.v``) written as one SPICE netlist with
the kit's standard-cell CDL and the CDL of the three SRAMs by
``scripts/netlist_to_spice.py`` (``lvs/netlist_to_spice.log``)::

  netlist_to_spice: srch_slice: 134112 instances, 774 open pins
  netlist_to_spice: nanay_srch: 127114 instances, 990 open pins

The open pins are the outputs of the spare cells, 86 a slice and 110 at the
top for each of nine cell kinds.

The first run took the merged GDS as it is (``aborted/lvs_top_1``)::

  python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/lvs/run_lvs.py --layout=nanay_srch.gds \
    --netlist=lvs/nanay_srch.cdl --topcell=nanay_srch --run_mode=deep --run_dir=lvs/run

It started at 22:59 UTC, finished the extraction at 23:56 in 3.2 GB, and
then stayed in the netlist purge that the deck's RF MOS mapping calls. A
debugger sample of the process at 01:27 showed it removing the pins of the
via cells' circuits one subcircuit reference at a time, each by a linear
search of one net's list of 608,706 pin references, at about 8.5
references a second with 297,644 left for that one pin, which is about ten
hours. The deck makes every cell a circuit in deep mode, and the DEF's via
cells, placed 362,278 times in the top and 504,334 times in the slice, have
no devices, so they are purged. The run was stopped at 01:31. A run on the
slice alone (``aborted/lvs_slice_1``) reached the same purge after 18 minutes
and was stopped with it at 01:31, at about 815 references a minute and
160,941 left.

The later runs took a run-time copy of each GDS with the via cells
and the fill cells (``sg13g2_fill_*``) flattened into the cells that place
them (``flatten_for_lvs.py``), which moves 8,664,230 shapes at the top and
leaves the geometry as it was. The schematic then leaves out the fill cells
too, whose CDL subcircuits hold no device
(``netlist_to_spice.py --leave-out-empty``), so that both sides hold 39,987
instances in the top cell and 52,929 in the slice.

The slice with its two SRAMs inside ran to the end in 21 minutes and 2.1 GB
(``lvs_slice.sh``, log ``lvs_slice/run2/srch_slice_flat_vias.log``)::

  python3 $PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/lvs/run_lvs.py \
    --layout=lvs_slice/srch_slice_flat_vias.gds --netlist=lvs_slice/srch_slice_no_fill.cdl \
    --topcell=srch_slice --run_mode=deep --run_dir=lvs_slice/run2

  ERROR : Netlists don't match
  LVS Total Run time 1235.584516 seconds

Of the 85 circuit pairs in ``lvs_slice/run2/srch_slice_flat_vias.lvsdb``
(``lvs_summary.py``), 82 match, every standard cell among them. One does not:
``RSC_IHPSG13_CDLYX1_DUMMY``, a delay cell inside the kit's SRAM, where the
layout's resistor between ``A`` and ``Z`` is extracted as ``res_metal1``
(L 0.6 um, W 0.26 um) and the kit's SRAM CDL calls it ``lvsres``
(``lvs_detail.py``). With that cell unmatched, the comparison skips
``RM_IHPSG13_1P_256x32_c2_bm_bist`` and then ``srch_slice``, so this run
decides nothing about the slice's own wiring.

A second slice run (``lvs_slice_res.sh``, ``lvs_slice/run3``) took a copy of
that schematic with the one resistor of ``RSC_IHPSG13_CDLYX1_DUMMY`` renamed
from ``lvsres`` to ``res_metal1``, to see past the kit's own mismatch. It
started at 02:05 UTC and reached the comparison at 02:24.
At 03:00 it was still comparing (a debugger sample showed the comparer
resolving ambiguous nets) and was stopped, so it gave no verdict either.

The top with the four slices inside (``lvs.sh``, ``lvs/run2``, the flattened
copy and ``lvs/nanay_srch_no_fill.cdl``) started at 01:37 UTC and was still
extracting at 02:47 (a debugger sample showed it in the net clustering, 2.7
GB). It was stopped then, because the purge and the comparison could not
follow by 03:00. Its schematic carries the same ``lvsres`` resistor as the slice's. No LVS
result for the top is claimed here.


Not run or unchecked
--------------------

* LVS gave no verdict on the top or on the slice with the SRAMs inside. The
  kit's deck stalls on device-less cells at this size, the kit's 256x32 SRAM
  does not match its own CDL in ``RSC_IHPSG13_CDLYX1_DUMMY``, and the runs
  that went past both were stopped at the time limit. Only the standard
  cells and the SRAMs' other subcells were seen to match.
* Nothing under ``build/`` was rebuilt. The fixed merge ran on release 1.1's
  finish DEF and views from this folder, once through the same command line
  as the proc (``merge_top.sh``) and once through ``proc merge_gds`` itself
  in ``tclsh`` with ``BUILD_DIR`` on a folder of links (``proc_test``), whose
  GDS differs from the first only in its 2,904 bytes of GDS time stamps. The
  finish stages and the hand-off have not been run with the fix, so
  ``build/nanay_srch/nanay_srch.gds`` and ``build/handoff`` still hold the
  second copies.
* The DRC ran the kit's main rules and the density deck. The extra rules and
  the antenna rules were not run (the antenna deck runs apart, in
  ``make strict-antenna``).
* The pin shapes were checked as the merge writes them (datatype 2, labels
  on datatype 25). No copy to other datatypes was made for either deck.
* The cell-name check's rule for the top's own cells accepts any leaf cell
  named ``VIA_*`` that the top cell places and no kit or block file holds. A
  foreign leaf cell under such a name would pass.
* Sign-off's LVS item ``gds/macros`` (``0 macros differ from their own GDS
  files`` in ``build/signoff/nanay_srch/report.json``) passed release 1.1's
  top GDS with the ``$1`` copy in it. How that item picks the macros it
  compares was not looked into.
