Simplon-ICR canceller
=====================

The interference canceller of one HSUPA uplink carrier, on IHP SG13G2.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   verification
   design_review
