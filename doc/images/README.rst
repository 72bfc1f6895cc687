Images
======

``placed.png`` is the placed layout with the supply wiring left out. It is
generated, not drawn: ``make picture`` renders the placed DEF with
``flow/picture.tcl`` and reduces the result to 800 pixels.

``routed.png`` is the routed layout, fill included, drawn the same way from
the final DEF by ``make picture-routed``.

``floorplan.png`` is the floorplan of the routed layout, drawn from the final
DEF by ``make picture-floorplan`` with ``flow/floorplan_picture.py``. The
standard cells are coloured by unit, the eight macros are named, the pins
are ticks on their edges and the M9 straps are drawn over the cells.
Synthesis keeps hierarchical names only on the flip-flops and the
instantiated cells, so an unnamed logic cell or inferred clock gate takes the
unit that most of its nearest wired neighbours have. The script prints the
cells and area of each unit, and how many of them got their unit from their
wiring.

``floorplan_compact.png`` and ``floorplan_lp.png`` are drawn the same way
from the routed A0 layouts of the compact outline and of the low-power
derivative (``make picture-floorplan OUTLINE=compact``, ``OUTLINE=lp``).
