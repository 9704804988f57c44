views-1: timing models of eco-1 against the block
=================================================

The hand-off Liberty models ``avellino_rfa_slow.lib`` and ``avellino_rfa_fast.lib`` are written by
``flow/views.tcl`` with ``write_timing_model``, one OpenROAD session per corner. Each input carries a
scalar setup and hold check to the clock that captures it, and each output a clock-to-output table over
its load. ``write_timing_model`` takes these figures from the block's own timing. It sets the port
delays, port loads, derates and source latency aside while it characterizes, so a setup check is the
data arrival less the capture clock latency plus the library setup time, taken as the worst over every
register that the input reaches, and a clock-to-output delay is the arrival at the port with no load.
The table over load adds the delay of the port driver into a lumped capacitance.

``scripts/check_views.sh [FINAL]`` holds the models to the block. For each corner it opens a fresh
OpenROAD session with that corner's libraries (``corner_library_files`` of ``flow/corners.tcl``), the
final netlist, the hand-off SDC with ``set_driving_cell`` skipped as in ``flow/views.tcl``, the corner's
SPEF and a source latency of zero. It then measures every sampled arc as ``write_timing_model`` forms
it and compares the figure with the model's. The script prints ``VIEWS PASS``, or ``VIEWS FAIL`` with the
reason and exit status 1. A missing file, a model line that the reader does not know, a model arc that
the block does not time, a block arc that the model lacks and a session that stops all fail.

What was run
------------

``scripts/check_views.sh`` on ``build/flow/eco/final`` of run eco-1, at commit 69b5a35, with OpenROAD
26Q2 (OpenSTA 3.1.0) at two threads. Each corner took about 1 min 45 s and 1.1 GB.

Every bus of the ``l2_*``, ``fn_*``, ``ln_*``, ``apb_*`` and ``scan_*`` interfaces gives its first,
middle and last bit, and every single-bit port is taken, which samples 82 of the block's ports
(54 inputs, 28 outputs):

* ``l2_*``: ``l2_lookup_valid``, ``l2_lookup_ready``, ``l2_inval_valid`` and ``l2_inval_ready`` bits 0, 2
  and 3, ``l2_lookup_addr`` and ``l2_inval_addr`` bits 0, 80 and 159.
* ``fn_*``: ``fn_cmd_valid``, ``fn_cmd_ready``, ``fn_cpl_valid``, ``fn_cpl_ready``, ``fn_cpl_err``,
  ``fn_online``, ``fn_wtap_valid``, both bits of ``fn_cmd_op``, ``fn_cmd_scope``, ``fn_cpl_op`` and
  ``fn_wtap_scope``, bits 0, 3 and 5 of ``fn_cmd_ctx`` and ``fn_wtap_ctx``, bits 0, 4 and 7 of
  ``fn_cmd_tag`` and ``fn_cpl_tag``.
* ``ln_*``: ``ln_ack_valid``, both bits of ``ln_notice_valid``, ``ln_notice_ready`` and
  ``ln_ack_scope``, ``ln_notice_addr`` bits 0, 40 and 79, ``ln_ack_ctx`` bits 0, 3 and 5,
  ``ln_ack_count`` bits 0, 2 and 3.
* ``apb_*``: ``apb_psel``, ``apb_penable``, ``apb_pwrite``, ``apb_pready``, ``apb_pslverr``,
  ``apb_paddr`` bits 0, 6 and 11, ``apb_pwdata`` and ``apb_prdata`` bits 0, 16 and 31.
* ``scan_*``: ``scan_en``, ``scan_in`` and ``scan_out`` bits 0, 4 and 8.

Each input gives setup and hold for a rising and a falling input, and each output its rising and falling
clock-to-output delay with no port load and with the 10 fF of the limits, so 320 arcs are compared at
each corner. Neither the block nor the model times ``scan_en``, which the functional SDC holds low, or
``apb_paddr[0]``, which has no load in the netlist.

Tolerance
---------

Where the model was written without a port load, each of its figures is one of the block's own
arrivals, printed to 1e-5 ps, so a model and block that match agree within rounding. Such an arc fails
at a difference above 1 ps either way. At 10 fF the model adds the driver's delay into a lumped 10 fF,
while in the block the same load sits behind the port net's resistance and the driver sees less of it.
The model is therefore later than the block there, by an amount that grows with the port wire, and it
fails only if it is more than 1 ps earlier than the block.

Results
-------

Every arc at both corners is within tolerance::

    views: slow compared 320 arcs within tolerance
    views: fast compared 320 arcs within tolerance
    VIEWS PASS

The table gives one input and one output of each interface for a rising input or output (ps). The
block figures are without derates, as the model was written. The OCV column is what the SDC's derates
(5% on cells and nets, 10% on the SRAMs) add to the block's figure.

.. list-table::
   :header-rows: 1

   * - Port
     - Arc
     - Slow model
     - Slow block
     - Difference
     - Slow OCV
     - Fast model
     - Fast block
     - Difference
     - Fast OCV
   * - ``fn_cmd_tag[7]``
     - setup
     - -136.039
     - -136.039
     - 0.000
     - +18.7
     - -105.319
     - -105.319
     - 0.000
     - +11.0
   * - ``fn_cmd_tag[7]``
     - hold
     - 163.841
     - 163.841
     - 0.000
     - +19.1
     - 120.895
     - 120.895
     - 0.000
     - +11.3
   * - ``fn_cmd_ready``
     - clock to output, 0 fF
     - 579.374
     - 579.374
     - 0.000
     - +29.0
     - 332.450
     - 332.450
     - 0.000
     - +16.6
   * - ``fn_cmd_ready``
     - clock to output, 10 fF
     - 613.302
     - 612.966
     - +0.336
     - +30.6
     - 346.829
     - 346.685
     - +0.143
     - +17.3
   * - ``l2_lookup_addr[80]``
     - setup
     - -67.237
     - -67.237
     - 0.000
     - +22.1
     - -71.807
     - -71.807
     - 0.000
     - +12.8
   * - ``l2_lookup_addr[80]``
     - hold
     - 120.534
     - 120.534
     - 0.000
     - +21.0
     - 99.422
     - 99.422
     - 0.000
     - +12.2
   * - ``l2_inval_addr[80]``
     - clock to output, 0 fF
     - 501.875
     - 501.875
     - 0.000
     - +25.1
     - 287.221
     - 287.221
     - 0.000
     - +14.4
   * - ``l2_inval_addr[80]``
     - clock to output, 10 fF
     - 535.328
     - 531.214
     - +4.114
     - +26.6
     - 301.325
     - 299.533
     - +1.791
     - +15.0
   * - ``ln_notice_addr[40]``
     - setup
     - -124.925
     - -124.925
     - 0.000
     - +19.1
     - -95.930
     - -95.930
     - 0.000
     - +11.3
   * - ``ln_notice_addr[40]``
     - hold
     - 154.567
     - 154.567
     - 0.000
     - +19.5
     - 112.544
     - 112.544
     - 0.000
     - +11.6
   * - ``ln_notice_ready[0]``
     - clock to output, 0 fF
     - 669.192
     - 669.192
     - 0.000
     - +33.5
     - 412.351
     - 412.351
     - 0.000
     - +20.6
   * - ``ln_notice_ready[0]``
     - clock to output, 10 fF
     - 692.003
     - 691.775
     - +0.227
     - +34.6
     - 423.518
     - 423.403
     - +0.116
     - +21.2
   * - ``apb_pwdata[16]``
     - setup
     - 89.618
     - 89.618
     - 0.000
     - +15.5
     - 19.160
     - 19.160
     - 0.000
     - +8.6
   * - ``apb_pwdata[16]``
     - hold
     - -61.457
     - -61.457
     - 0.000
     - +15.6
     - -3.895
     - -3.895
     - 0.000
     - +8.7
   * - ``apb_prdata[16]``
     - clock to output, 0 fF
     - 346.348
     - 346.347
     - 0.000
     - +17.3
     - 204.071
     - 204.071
     - 0.000
     - +10.2
   * - ``apb_prdata[16]``
     - clock to output, 10 fF
     - 379.529
     - 373.456
     - +6.074
     - +18.7
     - 218.040
     - 215.365
     - +2.676
     - +10.8
   * - ``scan_in[4]``
     - setup
     - -161.881
     - -161.881
     - 0.000
     - +17.2
     - -110.132
     - -110.132
     - 0.000
     - +10.3
   * - ``scan_in[4]``
     - hold
     - 200.204
     - 200.204
     - 0.000
     - +18.1
     - 129.137
     - 129.137
     - 0.000
     - +10.8
   * - ``scan_out[4]``
     - clock to output, 0 fF
     - 482.769
     - 482.769
     - 0.000
     - +24.1
     - 273.318
     - 273.318
     - 0.000
     - +13.7
   * - ``scan_out[4]``
     - clock to output, 10 fF
     - 517.277
     - 513.137
     - +4.140
     - +25.7
     - 287.833
     - 285.980
     - +1.853
     - +14.3

Over all 640 arcs, the largest difference is below 0.001 ps for every setup and hold check and every
clock-to-output delay without load. At 10 fF the model is later than the block by 0.1 to 7.0 ps at the
slow corner (largest ``apb_prdata[0]``, 6.96 ps) and 0.1 to 3.1 ps at the fast corner, and never earlier.
The full tables are written to ``build/views_check/views_slow.tsv`` and ``views_fast.tsv``.

The models hold no OCV. The SDC's derates add 8 to 38 ps to the block's figures (14 to 38 ps at the
slow corner), and a derate set at the top level reaches only the model's clock-to-output delays, not
its scalar setup and hold checks. You must therefore add that margin, or a ``-cell_check`` derate on
the model, when you time the port against these views.

Check on a faulty model
-----------------------

A copy of the slow model under ``build/views_check/bad_final``, beside links to the eco-1 netlist,
SPEF, SDC and fast model, had the rising setup check of ``fn_cmd_tag[7]`` changed from -136.03908 to
-146.03908 ps. ``VIEWS_BUILD=build/views_check/bad scripts/check_views.sh build/views_check/bad_final``
gave::

    views: slow FAIL fn_cmd_tag[7] setup_rising rise : model -146.039 ps, block -136.039 ps, difference -10.000 ps
    views: slow compared 320 arcs, 1 failures
    views: fast compared 320 arcs within tolerance
    VIEWS FAIL: slow: 1 failures, first: fn_cmd_tag[7] setup_rising rise : model -146.039 ps, block -136.039 ps, difference -10.000 ps

with exit status 1. A final folder without a netlist gave ``VIEWS FAIL: missing .../avellino_rfa.v``.

What was not checked
--------------------

* The 500 ports outside the sample. An arc of such a port is read, so a line that the reader does not
  know still fails, but its value is not compared.
* The clock latency arcs of ``clk`` and ``pclk`` (``min_clock_tree_path`` and ``max_clock_tree_path``),
  the transition tables and the pin capacitances.
* The early clock-to-output delay. The model holds only the late one, so a hold check at the top on a
  path from one of these outputs is optimistic by the block's own spread between the two, which was not
  measured.
* The shift mode. The models are written from the functional SDC only.
* The size of the model's lead over the block at 10 fF, which is reported but not limited.
