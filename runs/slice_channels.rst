Slice: logic in the macro channels
==================================

The first slice placement spread the combiner's logic into the two macro
channels, and the trial global route could not fill the demand there:

.. code-block:: text

   [WARNING GRT-9012] 46% of the die asks for more than detailed routing can fill, up to 768%
   near (41.0, 79.8) um.

Synthesis flattened the design, and only registers kept their unit's path in
their names, so the placement regions of the south strip captured the
registers alone. The rest of the combiner followed the macro pins north.

Synthesis now keeps the units that the floorplan places (f807bd4), so every
cell carries its unit's path, and the south strip holds the ingress, rotator,
combiner and read-out, with only the channel registers and the first read
mux stage left to the channels (347cfea, 7204203). The same floorplan then
routed globally with no overflow.

=================  ==============  ==============
Figure             Run 1           Run 3
=================  ==============  ==============
worst gcell        768%            117%
overflow           46% of the die  0
func WNS           not kept        +173.3 ps
=================  ==============  ==============

Hold (-6.9 ps) is left to the clock tree stage. At run 3, 5.2% of the die
still sits above what detailed routing can fill, so the slice's detailed
routing is the first thing to watch in the next stage.
