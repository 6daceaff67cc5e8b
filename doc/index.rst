Lewisia-DFE
===========

Lewisia-DFE is the digital front end between the modem chip's converters and its frequency-domain PHY engine. It carries one real 12-bit sample per clock each way, half duplex, at 75 Msps for HomePlug AV and at 50 Msps for the G.hn 25 MHz bandplan. The block is ``lewisia_dfe``, one flat layout on sky130hd with nine 512x32 SRAM macros.

.. toctree::
   :maxdepth: 2

   specification
   floorplan
   interface
   integration
   verification
   design_review
