place-1: first placement at 1.0 GHz
===================================

The first full-size placement used the RTL before the tail-buffer rebuild, with THREADS = 4 (``make place``, 27 minutes).

::

  setup wns -260.4 ps
  setup tns -32206.4 ps
  standard cells 93878, area 11901 um2
  LVT 40391 (43.0%)  RVT 53472 (57.0%)  SLVT 15 (0.0%)

=========================  =========  ==========
Failing endpoints in       Count      Worst (ps)
=========================  =========  ==========
``u_ingress``              117        -260.4
lanes (ring write count)   150        -205.8
lanes (MAC product)        31         -68.4
lanes (ring macro inputs)  13         -63.6
``u_sequencer``            48         -21.5
=========================  =========  ==========

The worst path ran 36 gates from ``u_ingress.table_accepted`` through the tail buffer's lane-tag search to ``u_ingress.tag_left[7]``. The lane failures started in the same search (``u_ingress.tail_sequence``) and ended in each lane's free-word count. The tail-buffer search was rebuilt so that lane tags are formed one beat ahead from thermometer prefix counts, and each lane finds its oldest word by its sequence number.
