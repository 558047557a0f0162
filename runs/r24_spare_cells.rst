r24: spare cells at both levels
===============================

Neither level had spare cells, so a fault found after tape-out would have
needed new base layers. Both levels now get groups of spare cells in the
normal flow, after the first global placement and before legalization
(``flow/scripts/spare_cells.tcl``, sourced after the scan enable tree and, at
the top, after the ring port buffers). The specification's section Spare
cells gives the kinds, the grid and the names. Release 1.1's outlines, pins,
channels and slice origins are unchanged.

Both levels were laid out from the working tree of commit ed395e9 with the
spare cells, on cores 0 to 5 at six threads: the slice in about 2 minutes,
the slice's views, then the top in 9 min 38 s. The comparison is the same
RTL and settings without spare cells, laid out from a clean copy of ed395e9
in a build folder of its own: its final DEFs have the SHA-256 of r20's
(slice ``b13df220d0b45975...``, top ``1f6db8b0c760078e...``). All timing
below is the flow's routed reading, with parasitics read as sign-off reads
them (``make report-final-LEVEL``).

The script reported::

    spare_cells: core: 5 x 8 boxes of 196.7 x 196.6 um, 40 groups
    spare_cells: 41 groups, 1 of them for cells beyond the radius, 492 cells
    spare_cells: spine: 1 x 25 boxes of 127.4 x 260.0 um, 25 groups
    spare_cells: south: 1 x 11 boxes of 289.7 x 12.2 um, 11 groups
    spare_cells: north: 1 x 11 boxes of 289.7 x 11.3 um, 11 groups
    spare_cells: 52 groups, 5 of them for cells beyond the radius, 462 cells

and the floorplan check on the final layouts::

    utilization 66.9 % (747224 um2 of cells, 1116733 um2 free, 345734 um2 of fill left out)
    utilization without spare cells 66.3 % (492 spare cells, 6695 um2)
    spare cells: 41 groups, 492 cells of which 451 free, farthest standard cell 144.6 um from a group (limit 150 um)
    scan: 41 free spare flops on no chain

=================================  ============  ============  ============  ============
figure                             slice before  slice after   top before    top after
=================================  ============  ============  ============  ============
spare groups / cells               --            41 / 492      --            52 / 462
cells routed, fill left out        38,299        38,654        20,800        21,137
cell area routed (um2)             740,825       747,224       490,314       494,538
spare area (um2)                   --            6,695         --            5,307
utilization routed                 66.3%         66.9% (66.3%  --            --
                                                 without)
utilization placed                 63.9%         64.6% (64.0%  --            --
                                                 without)
farthest cell from a group         --            144.6 um      --            146.2 um
hold buffers                       0.81%         0.86%         0.94%         0.90%
setup func, slow (ns)              +0.692        +0.353        +1.067        +1.115
hold func, fast (ns)               +0.075        +0.055        +0.052        +0.069
setup shift, slow (ns)             +2.307        +1.877        +1.873        +1.314
hold shift, fast (ns)              +0.075        +0.055        +0.052        +0.069
router violations, DRC check       0, 0          0, 0          0, 0          0, 0
=================================  ============  ============  ============  ============

The spares are 1.3% of the slice's cells and 2.2% of the top's, 0.9% and
1.1% of their cell area. The top's share is the higher because its spine and
strips are long and thin for their cells: 47 boxes are needed to bring every
cell within 145 um, and 22 of them lie in the strips.

The slice lost 0.34 ns of setup slack at the slow corner, and the top's
shift mode 0.56 ns, while the top's functional setup and both levels' hold
stayed within 0.05 ns. Its worst path is
now the receive parser's FCS in port A's band (``u_rx_a.in_frame`` to
``u_rx_a.crc[17]``), where a group of the top row of boxes stands among the
parser's cells. This is placement noise of the size that a small change of
the netlist gives: a first slice with a grid for 150 um (37 groups, 5 x 7
boxes) read +0.760 ns on the same path set, better than without spares.
That grid left two hold buffers at 150.5 um from every group, which is why
the script now lays its grid for 145 um.

Each spare reached the final layout of both levels: 492 and 462 instances
in the final DEFs, the gates dont_touch, the flops free with every input on
their group's tie net. The tree builder leaves a spare flop alone, since its
clock pin is tied, and no repair step sized or removed one.

Checks, all on the final layouts: ``check-LEVEL`` and ``final-checks-LEVEL``
pass at both levels (hold-buffer share, floorplan with the 150 um coverage,
approved cell list, scan shift through every chain, and at the top TopMetal2
spacing and flat timing in both modes at the slow and fast corners). The
equivalence of each final netlist with its RTL proved (exit 0, the slice in
2 min 47 s, the top in 10 s), and the sign-off command's structure, equiv
and rtl checks pass at both levels, clocks at the top as well. The floorplan
check's bad slice now also fails on a cell farther than 150 um from every
spare group, and that fault joins the listed ones of ``check-floorplan-cases``.

Open:

- ``routed-check-LEVEL`` fails at both levels. The timer lists the tied
  clock pins of the spare flops (41 in the slice, 25 at the top) as
  unclocked register pins, and the routed check counts each as an
  unconstrained clock pin. With the routed report and its checker taught to
  let through the tied clock pin of a free spare flop, and nothing else,
  both levels pass; that change is not made in this run. A bad case for it,
  ``tests/cases/routed_unclocked.txt``, has one excused pin and one not.
- The whole sign-off command was not run on these layouts.
- The flops are left free because the tree builder is known to stop on a
  dont_touch flop; that was not tried again here.
- The slice's setup slack of +0.353 ns (flow's reading) is 0.34 ns below the
  layout without spares.
