.. ============================================================================
.. r10_memory_m5_straps.rst   extra M5 straps over the memories, reverted
.. ============================================================================

======================================
r10: extra M5 straps over the memories
======================================

1 Run
=====

Run r09 missed the static drop limit by 0.2 to 0.3 points, worst at
subchannel B's mask register file. The memories draw their supply from their
M4 pins through the core grid's 0.12 um M5 straps, one pair every 5.4 um. This
run gave the memories' macro grid its own M5 straps halfway between the core
grid's (pitch 5.4 um, offset 3.0 um) and joined them to M6. The flow ran from
the floorplan through the ECO in a separate build folder, with every other
setting of r09.

2 Results
=========

The grid step warned of one M2 rail beside each ``u_wbuf_lo`` memory with no
via up (PDN-0257), which r09 did not. The flow's own drop analysis (the
memories at 4 mW and 1.5 mW, the rest at the slow corner's estimate from the
SDC's activity, sources on the M9 straps) read the following on the ECO's
database. These are the flow's figures, not the sign-off command's, which
read 3.20% and 3.29% on r09.

====================  ==========  ==========
Figure                r09         r10
====================  ==========  ==========
Drop, VDD             2.76%       3.92%
Drop, VSS             2.33%       2.89%
====================  ==========  ==========

The analysis also found two memory supply pins with metal that no wire or via
joins to a source (PSM-9101), the worst on subchannel A's mask register file.
Why the macro grid left them unjoined was not examined.

3 Decision
==========

The change was reverted and the sign-off command was not run on it. The
drop stays open in ``signoff/pending`` at r09's figures. The next attempt
could widen the core grid's M5 straps over the memory columns instead of
giving the memories M5 straps of their own.
