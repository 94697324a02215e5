Notch pins and the router's markers
===================================

The router's own checker has reported 44 markers since the first routed run (S1), one at each pin on the notch edge, while sign-off's routing check and the kit's DRC find none. We looked at the geometry in database units (1000 per um) on the routed database of run S5 (``5_3_eco.odb``, commit 0e72d39) to decide whether the floorplan places these pins wrongly.

Geometry
--------

- The die is the L ``(0 0) (0 1229340) (1886880 1229340) (1886880 737520) (2830080 737520) (2830080 0)``. Its notch edge is the horizontal edge at y = 737520 from x = 1886880 to 2830080.
- Each notch pin is a Metal2 rectangle 200 wide and 1000 deep whose top edge lies on that edge, for example ``wpg_addr[0]`` at (2261180 736520) to (2261380 737520). The pin is inside the die and touches its edge, as the pins of the west and south edges touch theirs.
- The notch keep-out (routing obstructions on Metal1 to TopMetal2) starts at y = 738120, 600 above the edge, so it does not touch any pin.
- Each marker is 200 wide and 2 tall, centred on y = 737520, with an unnamed obstruction as its second source.

Probe
-----

``scripts/notch_pin_probe.tcl`` moves the 44 pins into the die by a given distance on a copy of the database held in memory and runs the router's rule check over a 20 um band along the notch edge.

.. list-table::
   :header-rows: 1

   * - pin moved into the die (um)
     - markers
     - kind
   * - 0 (as placed)
     - 44
     - Short
   * - 0.005
     - 44
     - Metal Spacing
   * - 0.2
     - 44
     - Metal Spacing
   * - 0.25
     - 0
     -

The router treats the area outside the die polygon as a Metal2 obstruction. A pin that touches the notch edge touches that obstruction (Short), and a pin that stands back from the edge by less than the Metal2 spacing of 0.21 um is too near it (Metal Spacing). On the west and south edges the die polygon is its own bounding box, nothing lies outside it within the design, and the same pins give no marker.

Decision
--------

The floorplan's geometry is right: a block pin must reach its edge so that the chip can join it there. Moving the pins 0.25 um into the die would clear the markers and leave the chip to route into the block's outline, so we keep the pins on the edge. The markers are the router's model of the notch, not a fault of the layout. They stay listed in ``signoff/pending`` as ``flow_router_markers`` with this geometry, for the CI flow check, which accepts only markers of that kind, layer and place.

Not checked: the probe ran the router's checker only, on S5's database; the chip-level connection in the notch was not routed.
