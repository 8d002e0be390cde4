Scoreboard window
=================

The first synthesis of the top at the default window of 128 slots gave 49,669
cells, against a planned 15,000, and placed at 54,005 standard cells. With
four slices of 26,308 placed standard cells, the block came to about 159,000
against the planned 103,000. The scoreboard alone took 30,171 cells, about 235
a slot: about 46 flops, the inverters that follow the kit's inverting flops,
one-hot read ports for the post, the next-slot refresh and the read-out
command (61 bits in all), a 15-bit subtractor with a four-way select, and the
slot decodes.

``SLOTS`` is the only sizing parameter, and the smallest window (64) comes
nearest the target, so it was set to 64 (b9903a7).

==============================  ===========  ===========
Figure                          SLOTS 128    SLOTS 64
==============================  ===========  ===========
top synthesis cells             49,669       33,771
top registers                   10,995       7,747
top placed standard cells       54,005       36,574
block placed standard cells     159,237      141,806
top func WNS at placement       +41.8 ps     +43.5 ps
==============================  ===========  ===========

Placed standard cells exclude the taps (3,652 a slice, 3,030 at the top) and
the macros. The block stays about 38% above the planned 103,000, so the
specification's size figures are corrected to the measured ones. The
synthesis estimate still reports the top's clock missed by 136 ps at 64 slots,
on the BIST result path from the read-out index, which timing repair closes
at placement.
