r06: global route at both levels, and the spine height
======================================================

Both levels were taken through global routing after the trees of r05, the
top with the slice's views written after the slice's tree.

The first attempt at the top stopped before routing: the router's pin access
found no access point for the 640 ring ports. Each ring port lies on its
slice pin at the die edge, so the slice abstract and the edge shut it in. The
abstract of r02 also closed every layer up to TopMetal1 over the whole slice,
pins included. Now the slice abstract closes Metal1 to Metal5 but for a notch
one spacing wider than each pin, and leaves TopMetal1 open between the slice's
straps, which are its supply pins. Each ring port takes the metal of its slice
pin, and its net is special and dont_touch, so it needs no wire, gets no port
buffer and is left to itself by pin access. Port buffering had put a buffer
on each of these nets, which would have shorted the port to the slice pin.

The second attempt routed with a 190 um spine and overflowed. The top's
east-west buses (statistics snapshots, configuration shadows, the interlink
streams of the east slices) cross the spine in the middle third of the die::

    Metal3          106789        118636          111.09%            10 /  0 / 33834
    Metal5          165826        135347           81.62%             4 /  0 / 9863
    4% of the die asks for more than detailed routing can fill, up to 181% near (1353.6, 1008.0) um.

The spine is now 260 um, which makes the top 3.33 x 2.33 mm (7.76 mm2
against 7.53). The spine's rows are then 51% full.

==========================  =================  =================  =================
item                        slice              top, 190 um spine  top, 260 um spine
==========================  =================  =================  =================
Metal2 / Metal3 usage       50.2% / 44.0%      62.4% / 111.1%     42.2% / 68.3%
Metal4 / Metal5 usage       39.2% / 24.3%      38.1% / 81.6%      24.5% / 60.0%
TopMetal1 usage             (not used)         0.3%               0.5%
overflow, adjusted tracks   8 on 8 edges       44,542             4,489 on 3,703 edges
tightest gcell              105%               181%               102%
setup WNS / TNS, slow (ns)  +0.319 / 0         (stopped)          +0.058 / 0
hold WNS, fast (ns)         +0.100             (stopped)          +0.035
hold buffers, share         598, 0.53%         (stopped)          137, 0.22%
utilization (plan's rule)   67.9%              65.9%, placed      50.7%
cells                       46,100             18,961, placed     19,618
==========================  =================  =================  =================

Overflow is counted against the capacity after the flow's layer adjustments
(0.65 on Metal2, 0.5 on Metal3, 0.15 above). In both final runs every edge
over that capacity still has free tracks. Slack is with parasitics from the
global routes.

Both levels used the RTL of commit f919b09. The same flow on commit f34b018
(new receive parser, interlink units and register file) gave:

==========================  =================  =================
item                        slice              top
==========================  =================  =================
Metal3 / Metal5 usage       44.0% / 23.4%      67.6% / 58.2%
overflow, adjusted tracks   49 on 44 edges     7,413 on 4,098 edges
setup WNS / TNS, slow (ns)  +0.307 / 0         +0.131 / 0
hold WNS, fast (ns)         +0.100             +0.050
hold buffers, share         662, 0.57%         28, 0.04%
utilization (plan's rule)   69.9%              51.3%
cells                       47,137             20,183
==========================  =================  =================

The slice is now 4 points over the plan's 66% after its tree and repair, so
its outline will grow when it is fixed at RTL freeze. Detailed routing,
antennas and the crossing of TopMetal1 over the slices by the top's wires are
not checked yet.
