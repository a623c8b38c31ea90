vdet-r12: both levels rebuilt with lockup latches and sign-off's wire delays
=============================================================================

Both levels were laid out again from their committed floorplans (partition
2,196.00 x 721.98 um, top spine 1,350.24 um) after three changes to the flow:
the scan stitch orders each chain by clock tree with a lockup latch at each
change of tree (run scan-r1), every routed stage extracts with the LEF's via
resistance and times one corner a session (run sta-r1), and the final stage
extracts the same way, so that the partition's timing views carry sign-off's
wire delays.

Results
-------

====================================  ==========  ==========
figure                                vdet-r11    vdet-r12
====================================  ==========  ==========
top setup, slow, flow (ns)            0.058       0.083
top setup, slow, sign-off (ns)        0.063       0.115
top hold func, fast, sign-off (ns)    0.083       0.095
top hold shift, fast, sign-off (ns)   0.081       0.066
shift-hold delay cells (stage 15)     41          1
lockup latches at the top             0           2
reads and pins mended by stage 16     3           0
partition setup, slow, sign-off (ns)  0.489       0.488
partition hold, fast, sign-off (ns)   0.108       0.109
====================================  ==========  ==========

Sign-off timing and electrical checks pass at both levels (``--only
slack,electrical,crossings``). Chain 0 of the top runs through ``pix_clk``,
``axi_clk`` and ``core_clk`` with two latches, and the other three stay in
``core_clk``::

    Chain 0: 1167 flops, clocks pix_clk > axi_clk > core_clk, 2 lockup latches

The repair of the routed layout (stage ``14_eco``) now sees the wires as
sign-off does. It met setup and every limit in one round (setup -0.455 ns,
52 slew, 5 load and 47 fanout misses before, +0.083 ns and none after), and
the stage that buffers memory pins and drops repeaters on slow reads
(``16_eco_pins``) found nothing to do.

Line-store reads
----------------

The 20 worst setup endpoints of each group at slow
(``reports/final.func.slow.worst.txt``, flow figures) start with::

    u_line_store/u_bank2/rdata[20]$_DFFE_PP_/D                 10.75   10.67    0.08 (MET)
    u_line_store/fifo_count[7]$_DFFE_PP0P_/D                    10.57   10.47    0.10 (MET)
    u_line_store/fifo_count[6]$_DFFE_PP0P_/D                    10.54   10.40    0.14 (MET)
    u_line_store/g_return[0].cross_data[51]$_DFF_PP0_/D         10.38   10.15    0.23 (MET)
    u_line_store/fifo_read[13]$_DFFE_PP0P_/D                    10.62   10.37    0.25 (MET)
    u_line_store/u_bank0/u_mem/A_ADDR[1]                        11.24   10.91    0.33 (MET)

Of the 20 ``core_clk`` endpoints, five are bank reads into their capture
registers, six are crossbar registers, seven are request FIFO pointers or
counters, and two are memory inputs. ``pix_clk`` has 7.25 ns and ``axi_clk``
2.68 ns to spare, and the asynchronous group (reset removal) 1.13 ns.

A trial that fenced the inner banks' capture registers in rows beside their
pins, as the outer banks' are, routed with +0.021 ns and fell to -0.564 ns
after the routed repair, and to -0.802 ns after the pin stage, because the
repair put a chain of inverters between the macro's output and a flop
across the row. Those registers stay in the gap's fence, which lies against
both inner banks' pin edges.

Not run here: the whole sign-off (runs eng-s3 and vdet-s3), DRC and LVS.
