..
   ===========================================================================
   r03_memory_clock.rst : memory clock pins on leaves of their own
   ===========================================================================

==========================================
Run 10: memory clock pins and hold buffers
==========================================

The first clock tree (run 10a) met setup (+0.3 ps) but needed 4,385 hold
buffers, nearly all on the memories' inputs (916 endpoints, worst -130 ps
before repair). The memories' clock pins had been hung on the leaf of the
nearest flop on the ungated clock. Few flops use that net, so four memories
shared one leaf, and their clock arrived up to 430 ps after the root against
about 200 ps at the flops.

In run 10b each memory gets a BUFx12f SLVT leaf buffer 3 um in front of its
clock pin, fed from the net that feeds the nearest ungated leaf, and the top
tree nets carry a double-width, double-spacing rule on M4 to M7.

=========================  ===========  ===========
Figure                     Run 10a      Run 10b
=========================  ===========  ===========
Insertion delay (ps)       224 to 234   222 to 235
Skew (ps)                  9.9          12.8
WNS at SS (ps)             +0.3         +22.1
Hold at FF (ps)            +5.1         +5.1
Hold buffers               4,385        1,317
=========================  ===========  ===========

Both runs use estimated parasitics. The trunk is still the tree builder's
own top levels, not the drawn trunk of the plan.
