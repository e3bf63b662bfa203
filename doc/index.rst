Simplon-ICR canceller
=====================

The interference canceller of one HSUPA uplink carrier, on IHP SG13G2.

* `Specification <specification.rst>`_, the design with its floorplan, clocking
  and the derivation of its sizes and margins
* `Interface <interface.rst>`_, the ports, formats, registers, arithmetic and
  resets
* `Integration <integration.rst>`_, for the chip team that places the block
* `Verification <verification.rst>`_, the testbench and its runs
* `Design review <design_review.rst>`_, the review findings and what covers
  them
