======================
Icefield-L2S L2 slice
======================

The slice is one replica-versioned L2 slice of an Icefield compute chiplet,
hardened in ASAP7 at 937.5 ps.

.. toctree::
   :maxdepth: 1

   specification
   interface
   integration
   model_checking
   verification
   design_review
