.. ============================================================================
.. r09_router_markers.rst    Router markers at the ingress pins
.. ============================================================================

=======================================
r09: router markers at the ingress pins
=======================================

Up to run r07 the detailed router ended every layout with 38 markers on
Metal3, one for each ingress pin on the notch edge. The sign-off routing
check and the KLayout deck did not report them. The router's report read:

::

   violation type: Short
       srcs: net:in_cfg obstruction:
       bbox = (1277.9990, 1009.9000) - (1278.0010, 1010.1000) on Layer Metal3
   [WARNING DRT-9950] 38 violations lie between ports or fixed metal and a
   notch of the die, which counts as an obstruction (first: in_cfg).
   Violations left: 38 Short on Metal3.

Each marker is 2 nm wide and lies on the notch edge at x = 1278 um, exactly
where a pin shape of 0.72 x 0.20 um ends. The router takes the area outside
the die polygon as an obstruction, so a pin that touches the notch edge
counts as a short against it. The pin step and the pin area were not the
cause. The step of 5.04 um is 12 Metal3 tracks of 0.42 um, but the first pin
sat at y = 1010.00 um, 0.10 um off the track grid, so every pin was off by
the same amount.

A trial with the pins half a Metal3 spacing (0.105 um) inside the edge
turned the 38 shorts into 38 spacing violations of the same pins against
the notch:

::

   violation type: Metal Spacing
       srcs: net:in_cfg obstruction:
       bbox = (1277.8950, 1010.0000) - (1278.0000, 1010.2000) on Layer Metal3

The pin hook (flow/pins.tcl) now keeps each ingress pin one Metal3 spacing
(0.21 um) inside the notch edge and puts the first pin on a Metal3 track.
The pins stay on the notch's inner vertical edge, in name order, 5.04 um
apart. The floorplan check accepts an ingress pin whose outer edge lies up
to one Metal3 spacing inside the notch edge.

The table below compares the two layouts.

=============================  =====================  =====================
Figure                         r07 (b0c7ec3)          after (commit 023b961)
=============================  =====================  =====================
Router markers at the end      38 (Metal3)            0
Ingress pin outer edge         x = 1278.000 um        x = 1277.790 um
First ingress pin centre       y = 1010.00 um         y = 1010.10 um
=============================  =====================  =====================

The flow log of the later layout reads:

::

   ingress: 38 pins on Metal3 from y 1010.10 um, 0.210 um inside the notch edge
   [INFO DRT-0199]   Number of violations = 0.

The chip's IFFT engine sees the pins 0.21 um inside the edge. The
integration notes say what that engine must keep along the edge.
