.. ====================================================================
.. early_signoff.rst   first early sign-off on the placed database
.. ====================================================================

==================================
Early sign-off on the placed block
==================================

1 First run
===========

``make signoff-early`` judged the placed database of the committed flow in
both modes. Lock, placement (taps) and constrained passed, and two checks
failed:

::

  FAIL  exceptions   2 of 3 items passed
        2 of 20 exceptions have no reason (a comment of three words or more right above
        or after it, or -comment): set_max_delay at constraints/func.sdc:146,
        set_false_path at constraints/func.sdc:147
  FAIL  sdc          20 of 26 items passed
        driver/func: ... driven by BUFx4_ASAP7_75t_R, and no [[timing.port]] gives its driver
        load/func: ... no [[timing.port]] gives load_ff (the SDC has 10)
        input_delay/shift: ... no [[timing.port]] gives input_ns (the SDC has [0.5, 4] ns)
        output_delay/shift: ... no [[timing.port]] gives output_ns (the SDC has [0, 4] ns)

2 Fixes
=======

The reset exceptions had their reason above the reset input delays rather
than above the exceptions. The comment now stands right above them, and the
exceptions check passes with 3 of 3 items.

The sdc items fail because no port entry of the sign-off configuration
states the drivers and loads of the interface specification (section 1.5),
nor the tester timing of the shift mode in the specification (section 9).
The constraints set both. A run with the entries below added to a scratch
copy of the configuration passed every early check (SIGNOFF PARTIAL, sdc 26
of 26 items):

::

  [[timing.port]]
  name   = ["core_clk", "ch0_rclk", "ch1_rclk", "hclk", "scan_clk"]
  driver = "BUFx8_ASAP7_75t_R"

  [[timing.port]]
  name    = ["*"]
  driver  = "BUFx4_ASAP7_75t_R"
  load_ff = 10

  [[timing.port]]
  name      = ["*"]
  modes     = ["shift"]
  input_ns  = [0.5, 4.0]
  output_ns = [0.0, 4.0]

Until the configuration carries them, ``make signoff-early`` fails on sdc.

3 Not checked
=============

The early run judges no slack, latency or reference pin. The scan ports
drive nothing yet, so their delays and the exceptions' matches on scan
paths were not judged.
