Images
======

``placed.png`` is the placed layout with the supply wiring left out. It is
generated, not drawn: ``make picture`` renders the placed DEF with
``flow/picture.tcl`` and reduces the result to 800 pixels.

``routed.png`` is the routed layout, fill included, drawn the same way from
the final DEF by ``make picture-routed``.
