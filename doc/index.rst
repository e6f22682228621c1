Reuss-WPQ
=========

Reuss-WPQ is the write-pending queue slice of a DDR5 server memory controller,
one per subchannel, built in ASAP7 at 1.0 GHz.

.. list-table::
   :header-rows: 1

   * - Document
     - Contents
   * - spec.rst
     - the plan, with storage, pipeline, hazards, drain order, clocking, size
       and budgets
   * - interface.rst
     - ports, protocols, ordering, registers, resets and the figures the
       testbench measures, with their results
   * - floorplan.rst
     - the floorplan as placed, with pins, power grid, scan and the placed
       result
   * - spare_cells.rst
     - the spare-cell clusters: grid, contents, map, and how a change on the
       metal layers uses them
   * - models.rst
     - the Murphi models run by ``make model``, what they check and leave out
   * - checks.rst
     - the project's own checks beside sign-off, with their results and
       planted faults
   * - constraints.rst
     - the timing constraints of each mode, with the reason and the safeguard
       of every exception
   * - integration.rst
     - notes for the chip team: views, clocks, port budgets, resets, power,
       scan and the rate change
   * - design_review.rst
     - faults found in the plan, their fixes and the checks that cover them
