r04: CI flow through placement with the early sign-off
======================================================

``make ci-flow`` synthesizes both levels at full size and lays them out
through detailed placement, the slice first, then its views, then the top.
Each placed level is then held to its floorplan (``tests/check_floorplan.py``),
to the approved cell list on the placed netlist, and to the early sign-off
(``signoff run ... --early``), whose best verdict is PARTIAL. Anything else
fails the target.

The first runs on the new checks found three faults:

- The 981 scan enable buffers that the flow adds after global placement had
  no supply connection (1,962 supply pins on no net). The floorplan check now
  holds every supply pin to a supply net, and the buffer tree script connects
  its buffers by the grid's rules. The same script gave each buffer and its
  net one name, which a SPEF name map cannot hold. They now differ, and a
  SPEF written from the global routes of the slice reads back with no
  unannotated driver.
- The top's early sign-off could not read a typical view of the slice. The
  slice now writes slow, typical and fast views.
- The flow's own view of the constraints timed ``test_mode`` into every reset
  bypass mux and clock gate. It is held in both modes, so the flow view now
  has a false path from it. At the top this path was among the worst
  (r02).

The SRAM read data pins carry a capacitance limit of 6.4e-14 pF in the kit's
views, which no load meets, and repair buffered all 256 of them in vain. The
SDC now holds them to 0.064 pF, where their tables end, signoff lists them
under ``[[timing.macro_pin]]``, and the layout reads run-time copies of the
views with that limit.

The last run started from an empty build folder, with the RTL of commit
f34b018 (r02 had f919b09) and the 260 um spine of r06, on 4 pinned threads.

=====================================  ==============  ==============
item                                   slice           top
=====================================  ==============  ==============
utilization (plan's rule)              68.0%           48.7%
cells placed                           44,855          17,834
flops                                  7,017           4,854
setup WNS / TNS, slow (ns)             -0.988 / -43.7  -3.379 / -41.2
hold WNS, fast (ns)                    -0.281          +0.087
floorplan check                        1048 passed     1829 passed
cells outside the approved list        0               0
early sign-off                         PARTIAL         PARTIAL
=====================================  ==============  ==============

The target took 12 min 55 s on a shared machine. From the early sign-off of
the slice::

    PASS  constrained  19 of 19 items passed, 60 s
    PASS  exceptions   3 of 3 items passed, 60 s
    PASS  sdc          20 of 20 items passed, 60 s
    SIGNOFF PARTIAL lre_slice (not signed off): 4 passed; ...

A copy of the slice SDC with a false path on a port that does not exist and
an output without its budget failed ``sdc`` and ``exceptions``, as it should.
``make ci-checks-fail`` shows that the floorplan check fails on every fault of
its bad case (now with overlapping, loose, off-grid and outside macros, and
cells on no supply) and the cell list check on every cell of its bad netlist.
Timing at this stage has ideal clocks and no repair after placement, and the
target does not judge it. The slice's utilization has risen from 66.2% to
68.0% with the new receive parser, 1 point under the check's upper bound.
