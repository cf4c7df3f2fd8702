=======================
PASID Request Generator
=======================

The ``pasid`` block is the PASID request generator and process-context cache
of a scalable-IOV NIC, built in ASAP7 for a 1.125 GHz core clock. Its
documents are listed below.

.. toctree::
   :maxdepth: 2

   specification
   interface
   integration
   design_review
   release_notes
