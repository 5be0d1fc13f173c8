Machair-WGE weight-gradient engine
==================================

Machair-WGE computes weight gradients for the NPU's training path, with an INT8 outer-product array,
FP32 dequantize-accumulate and an integrated PLL, on ASAP7 at 850 MHz.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Document
     - Contents
   * - `Specification <specification.rst>`_
     - the design, its data flow and schedule, clocks, resets, floorplan, clock tree, power, scan and
       verification
   * - `Interface <interface.rst>`_
     - ports, stream formats, the register ring and its registers, and the outcome where requests meet
   * - `Design review <design_review.rst>`_
     - the faults found in the plan, their fixes and the runs that cover them
   * - `Integration notes <integration.rst>`_
     - hand-off views, clock out, port timing, supplies, bring-up and test mode
