=======================================
top-place-1: first placement of the top
=======================================

.. image:: top-place-1.png
   :width: 400

The first placement of ``cfr_top`` ran on an earlier state of the
datapath RTL than the one committed, with 32,460 own cells (input stage
6,701 and output stage 9,820), and with no routing layers set in the
placement script. It reached::

   group           setup_wns    setup_tns  failing   hold_wns     hold_tns  failing
   clk                 -0.3         -0.3        1       -5.7        -19.9        6
   axil_clk           317.5          0.0        0       14.0          0.0        0
   max     -0.3 ps  u_datapath/u_output_stage/m_axis_tdata[38]$_DFFE_PP_/D

The floorplan target check then failed ``routing_layers`` (no
``set_routing_layers`` line in ``flow/top/4_place.tcl``). The script now
sets M2 to M7, and top-place-2 repeats the run on the committed RTL. The
figures of this run are kept only as a record and come from no commit.
