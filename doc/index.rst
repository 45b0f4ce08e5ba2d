==========
Chiton-GME
==========

Chiton-GME is a gradient merge engine for tied embeddings, built in ASAP7 at 1.0 GHz. It adds
the input embedding's sparse BF16 row gradients onto the output projection's dense FP32 tiles,
one 128 by 32 tile at a time, and streams each merged tile out while the next accumulates.
The block is a top with four identical hardened slices.

The documents are:

* *Specification*, the design with its floorplan and clocking
* *Interface*, the ports and registers of ``gme_top`` and ``gme_slice``
* *Integration*, what the chip needs around the block
* *Verification*, the test plan
* *Design review*, the faults found in the plan and their fixes
* *Release 1.0*, what the release is, its verdicts, exit criteria, open items and views
