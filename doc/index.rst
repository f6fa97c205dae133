Twite-CCE documents
===================

Twite-CCE is the FICON command-chain offload engine of the storage host
adapter, built as one hard block in the IHP SG13G2 PDK.

- `Twite-CCE specification <specification.rst>`_ gives the design: units,
  context pipeline, protocol models, memories, clocks and resets, size,
  floorplan, power, timing targets, the late change and the known limits.
- `Twite-CCE interface <interface.rst>`_ gives the port formats, registers,
  context layout and ordering rules that the testbench checks.
- `Twite-CCE integration notes <integration.rst>`_ give what the chip needs to
  place, feed, clock, reset and test the block.
- `Twite-CCE design review <design_review.rst>`_ lists the failing cases found
  in the design and how each is covered.
