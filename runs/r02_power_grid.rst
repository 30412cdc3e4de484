r02: Metal5 straps in the core grid
===================================

The first power grid had Metal1 rails, horizontal Metal5 straps across
the rows at a 100.8 um pitch, TopMetal1 and TopMetal2 straps, and vias
from Metal1 and Metal5 to TopMetal1. pdngen dropped the rail via stacks
next to every Metal5 strap and then gave up after about a minute::

   [WARNING PDN-0178] Remaining channel ... on Metal1 for nets: VDD
   [ERROR PDN-0179] Unable to repair all channels.

The Metal1 rails and the Metal5 straps run the same way, so the rails
reach TopMetal1 only through stacked vias, and a stack beside a strap is
blocked. The Metal5 straps now run only in the SRAM grid, where they cross
the SRAMs' Metal4 ``VDD!``, ``VDDARRAY!`` and ``VSS!`` pins, and the rails
reach TopMetal1 through stacks. pdngen then took 13 s and reported every
shape of VDD and VSS connected (PSM-0040).

This departs from the plan's Metal5 straps across the rows. The static
IR drop has not been computed yet, so whether the grid meets 2% is open.
