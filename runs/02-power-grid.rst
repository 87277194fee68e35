Power grid without Metal5 over the cells
========================================

The plan puts Metal5 straps east-west over the cells and over every macro,
with TopMetal1 straps north-south as the block's supply pins. The first grid
did exactly that: Metal1 follow-pins, Metal5 straps at a 40 um pitch over the
core, TopMetal1 straps at 75.6 um, and a macro grid of Metal5 straps over each
SRAM.

``pdngen`` stopped in the core grid. With the macro grid it was still inside
``Inserting grid: core`` after 20 minutes and was stopped. Without it, and with
the straps moved to the middle of a row, it failed at once::

    [WARNING PDN-0178] Remaining channel (10.0800, 211.4600) - (2681.7600, 227.0200) on Metal1 for nets: VDD
    ... 71 such channels, all in the rows between the banks ...
    [ERROR PDN-0179] Unable to repair all channels.

Metal5 runs east-west like the Metal1 rails, so a Metal5 strap over the cells
can never feed a rail. The rails only connect through stacked vias to the
TopMetal1 straps above them, and the grid generator then treats every stretch
of rails between the macros as a channel that the Metal5 layer should have
reached.

The Metal5 straps over the cells were dropped. The rails take stacked vias from
TopMetal1 at every crossing, Metal5 straps at a 20 um pitch cross every macro
and reach its Metal4 supply pins (``VDD!``, ``VDDARRAY!``, ``VSS!``), and
Metal5 elsewhere is left to signals.

=====================================  ==================  ==========
grid                                   pdngen              grid check
=====================================  ==================  ==========
Metal5 over cells and macros           over 20 min, stop   not run
Metal5 over cells (mid-row), no SRAMs  PDN-0179            not run
Metal5 over macros only                under 1 s           clean
=====================================  ==================  ==========

``check_power_grid`` passes on VDD and VSS with every macro supply pin
reached. Static IR drop with this grid has not been measured yet.
