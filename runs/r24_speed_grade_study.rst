.. ============================================================================
.. r24_speed_grade_study.rst    Release 1.2's layout timed at 140 MHz
.. ============================================================================

========================================================
r24: release 1.2's layout timed at 7.14 ns
========================================================

Release 1.2's routed layout, as built and signed off in run r22 from commit
6a25299, was timed at the 140 MHz grade's clk_core period of 7.14 ns with
no change to the layout. Two tools read it:

- ``signoff run signoff/listowel_tre_140.toml --only slack,clocks`` on that
  layout, with the constraints of this run's working tree (the period taken
  from the configuration), which extracted its own parasitics at the three
  corners;
- ``scripts/report_path_classes.tcl``, one session for each of the four
  modes at the slow and fast corners, on those parasitics, with every
  endpoint up to +3.0 ns of setup slack and +0.1 ns of hold slack grouped
  by class of path.

1. Sign-off
===========

The slack check failed in func, capture and mbist at the slow corner, and
passed in shift and at the typical and fast corners. The clocks check
passed (26 of 26).

::

    FAIL  slack        81 of 84 items passed, 104 s
            fail setup/func/slow_1p08V_125C: -0.30636 ns (at least 0),
            u_buffer_manager.symbol_buffer[0].sram.sram/A_DOUT[31] to
            u_buffer_manager.symbol_buffer[0].sram.read_data[31]$_DFF_PP0_/D;
            97 of 13387 endpoints miss, by 11.39 ns in all
    PASS  clocks       26 of 26 items passed, 202 s
    figures: period_ns=7.14 setup_slack_ns=-0.30636 hold_slack_ns=0.040973

2. Classes at the slow corner, func
===================================

The table gives each class with its endpoints within +3.0 ns of setup
slack. Capture and mbist gave the same failing classes and figures. Shift,
at 20 ns, had no endpoint below +1.112 ns. No class had a hold endpoint
within +0.1 ns at the slow corner, and at the fast corner only the macros'
inputs did (23 endpoints, worst +0.041 ns, lane 6's table as in release
1.2), so hold does not depend on the period.

=====================  =========  =======  ==========  =========================================
Class                  Endpoints  Failing  Worst (ns)  Worst path
=====================  =========  =======  ==========  =========================================
Symbol buffer read     96         64       -0.309      buffer 0 A_DOUT[31] to read_data[31]
Lane multiplier        766        29       -0.210      lane 1 cos_value[9] to product_a[15]
Update scaling         230        8        -0.121      result[2] to scaled[26]
Ingress                691        0        +0.218      record_magnitude to partial_cross
Ingress port           117        0        +0.278      in_valid to skid_beat
Configuration          732        0        +0.469
Twiddle table read     256        0        +0.661      lane 7 A_DOUT[31] to read_data[31]
Buffer manager         165        0        +0.857
Projection             290        0        +1.012
Egress                 136        0        +1.275
BIST compare           15         0        +1.300      bist_expect to buffer 1 bist_fail
Clip list read         64         0        +1.324      A_DOUT[63] to read_data[63]
Macro inputs           249        0        +1.345      clip_write_enable to the clip list A_DIN
Egress port            37         0        +1.433      out_data[28] to its port
TAP pins and scan      9          0        +2.008
=====================  =========  =======  ==========  =========================================

In capture the TAP runs on clk_core, and its half-cycle paths from the
falling-edge instruction register into the rising-edge data register had
+0.742 ns (``u_tap.instruction[1]`` to ``u_tap.data_shift[1]``). The scan
and TAP pins had +1.686 ns.

3. The failing classes
======================

The symbol buffers' read data leaves the macro 6.775 ns after its clock pin
at the slow corner with the derate. The macro's clock pin sat at 1.102 ns
and the read register's at 1.307 ns, and with 0.104 ns of reconvergence
credit the lead was 0.31 ns. The register sat 200 um from its pin on the
median and up to 518 um away, drawn towards the pool's read mux, so a
repair buffer and the wire took 0.337 ns, and the scan flop's setup at a
0.30 ns data slew took 0.393 ns::

    1.102 ^ u_buffer_manager.symbol_buffer[0].sram.sram/A_CLK
    7.877 ^ u_buffer_manager.symbol_buffer[0].sram.sram/A_DOUT[31]
    8.194 ^ rebuffer2836/X (sg13g2_buf_2)
    8.213 ^ u_buffer_manager.symbol_buffer[0].sram.read_data[31]$_DFF_PP0_/D
    8.477 ^ ...read_data[31]$_DFF_PP0_/CLK        (7.14 + 1.307 + 0.10)
   -0.306   slack (VIOLATED)

The lane's 16 x 16 multiplier runs from the registered twiddle value to
the product register in one cycle. In the worst path a ``sg13g2_sdfrbpq_1``
drives 157 fF at a slew of 0.81 ns, and it and the first inverter take
1.61 ns of the path's 6.88 ns::

    2.359 v u_work.g_lane[1].u_lane.cos_value[9]$_DFF_PP0_/Q (sg13g2_sdfrbpq_1)
    3.009 ^ _059170_/Y (sg13g2_inv_1)
    8.273 ^ u_work.g_lane[1].u_lane.product_a[15]$_DFF_PP0_/D
   -0.210   slack (VIOLATED)

The update's scaling path starts on a register that drives a chain of
``sg13g2_buf_1`` into 149 fF (1.38 ns before the first logic gate), and
ends -0.121 ns short. Both kinds of path had been repaired to a setup
margin of 0.8 ns at 8.33 ns, about 7.5 ns in effect, so the repair had not
pressed on them.

4. Decision
===========

The classes that fail need no pipeline stage. The read register already
sits behind the macro with nothing ahead of it, so its fix is the register's
place and its clock, and the two multipliers need synthesis and repair that
aim at 7.14 ns. The plan is section 9.1 of the Listowel-TRE Specification.
