Aosta-PBUF
==========

Aosta-PBUF is the shared cell buffer of the switch fabric chip, with two ingress ports, six SRAM
slices and two egress ports that deliver each queue in order.

.. toctree::
   :maxdepth: 2

   plan
   interface
   integration
   design_review
