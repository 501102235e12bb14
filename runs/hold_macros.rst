Hold at FF on register-file inputs (runs ready1 and ready2)
===========================================================

Working builds in the main checkout, ``THREADS=8``, from the RTL whose
ready registers take the pin stage of the reset (commit f230bda) and the
flow of commit 2504328 (ready1), then with the clock ECO change of commit
686800b (ready2). Sign-off's timing checks only, not a full sign-off run
and not recorded: ``--only timing`` on ready1, ``--only slack`` on ready2.

Before
------

The new RTL gives a new synthesis and placement. On it, sign-off read hold
at FF +5.8 ps on the base and on revision B, under the 6 ps that the block
keeps for the next level (plan, section Hold margin). Every other check of
the timing group passed. One end was under 6.5 ps::

  0.005765  gen_port[5].u_port.u_attr_bank0.gen_macro[0].gen_128.u_macro/wdata_in[2]
            from u_fill.gen_lane[0].pool_attr[2]$_DFF_P_/QN

The clock ECO's own extraction read the same pin +8.3 ps, and the next
macro inputs +8.5 and +8.7 ps, where sign-off read +6.5 and +6.7 ps. The
repair's 8 ps margin allows 0.8 ps for the difference between the two
extractions, and the register files' inputs need 2 to 2.5 ps.

Change
------

During its repair the clock ECO raises the hold uncertainty at the 60 macro
clock pins (``wclk`` and ``rclk`` of each register file) from the
constraints' 8 ps to 11 ps (``clock_eco_macro_hold_allowance``), and takes
it off before its reports, as it does with the input allowance. With the
allowance, 41 macro inputs read under the 8 ps margin on ready1's
extraction. The repair added 672 buffers and delay cells where it had added
637, and the router ended with 0 violations. On the flow's extraction no
macro input then reads under 11.0 ps, and the flow's report still reads
setup +45.9 ps and hold +8.1 ps.

After
-----

Worst slack in the functional mode (ps)::

  run      revision   setup SS    hold SS / TT / FF
  ready1   base       +51.6       +19.6 / +13.8 / +5.8
  ready1   B          +34.2       +18.9 / +13.8 / +5.8
  ready2   base       +49.1       +17.2 / +13.8 / +6.71
  ready2   B          +34.2       +18.7 / +13.8 / +6.72

On ready2 the worst end at FF is port 0's ``read_address[22]`` into the
scan input of entry 80's ``count_carry[4]``. The macro figures are estimates,
because the register files' timing view is typical only. The whole sign-off
of the three revisions on this flow is run full14
(runs/signoff_full14.rst).
