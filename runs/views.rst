.. ============================================================================
.. views.rst: hand-off views of both revisions read back
.. ============================================================================

==========================================
Hand-off Views: Read-back and Comparison
==========================================

``make views`` wrote the views of revision 0 from ``build/final`` and of
revision 1 from ``build/eco/final``, both as built at commit 40e7979, into
``build/views/base`` and ``build/views/eco``. Each Liberty model was written
in a session with one corner's libraries loaded, from the functional
constraints without ``set_driving_cell``. The LEF and Liberty were read back
into the timing and layout tools around one instance of ``tgs``, and every
port check of the model was compared with the routed block's own timing on
its SPEF. The results are listed in the table below, as written to each
revision's ``compare.txt``. A negative figure is a model more pessimistic
than the block.

==========  ======  =============  =======================  ======
Revision    Corner  Port checks    Model minus block (ns)   Result
==========  ======  =============  =======================  ======
0           slow    418            -0.0010 to +0.0001       PASS
0           fast    418            -0.0008 to +0.0001       PASS
1           slow    418            -0.0010 to +0.0001       PASS
1           fast    418            -0.0008 to +0.0001       PASS
==========  ======  =============  =======================  ======

The tolerance is 0.010 ns of optimism and 0.050 ns of pessimism; the check
failed, as it must, on a model with one arc of ``out_valid`` made 0.1 ns
faster (``make views-compare-fault``). Both revisions' LEF abstracts give the
same 254 pins, and the pin order read from each revision's DEF equals
``doc/pin_order.csv``. The written SDC files of both modes name no library
and source no file. Not done: the models were read back in OpenROAD and not
in a second timing tool, and the SPEF views carry nominal RC at both corners.
