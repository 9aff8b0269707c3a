===
TPF
===

TPF is the per-photon timestamp compressor and peak finder of a SPAD direct
time-of-flight lidar receiver, built on ASAP7 at 1.47 GHz as eight hardened lane
partitions and a top. These documents describe it:

* `TPF specification <specification.rst>`_, the design, its floorplan, clocking and
  power, and its sizes as planned and as measured
* `TPF interface specification <interface.rst>`_, what is seen at the ports and
  registers of both levels
* `TPF integration notes <integration.rst>`_, what the chip must provide
* `Design review <design_review.rst>`_, the failing cases found in the plan and
  what covers them
