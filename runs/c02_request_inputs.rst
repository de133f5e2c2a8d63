.. ============================================================================
.. c02_request_inputs.rst   second form: inputs loaded only while requested
.. ============================================================================

=========================================================
c02: address and data loaded only while reg_req is high
=========================================================

1 Run
=====

c01 with two changes. The address, direction and data registers load only
while ``reg_req`` is high, so that a request dropped with a register reset
just after its second sample goes to the core with its own inputs (design
review, row C6). The new part of the testbench run ``reset_wait`` drops the
request 0.5 to 39.25 ns after it rises, and fails in 17 of its 64 cases on
c01's form and on release 1.4.

The unit-kept synthesis of this form moved placement enough that
``scripts/spare_places.py`` failed at the first placement: its best start
left a free site 26.32 um from the nearest AND2 after packing, over the
plan's 25 um, although its group places lay within 22.59 um of every site.

.. code-block:: text

   spare_places: 60 groups, farthest free site 22.59 um from a group (plan 25.00 um for any kind)
   spare_places: a free site lies 26.32 um from the nearest and, over the plan's 25.00 um

The script now packs the starts in the order of their farthest site and
keeps the first whose packed spares meet the plan for every kind. Layout s10
keeps its first start, and its final DEF is unchanged (7bebb9d8...).

2 Results
=========

The second start met the plan. The project's own checks passed on the final
layout: the spare check (401 checks, every kind within 23.79 um), scan
shift, the four-state reset check, equivalence with the patched RTL, the
floorplan check and the SLVT share (8.42%).

3 Superseded
============

The whole sign-off run of c02 was stopped after its first checks, when the
review's power-up case (row C5) changed the RTL again. c03 is the next
layout.
