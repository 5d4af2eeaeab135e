r12: first whole sign-off from a clean clone
=============================================

``make signoff SIGNOFF_FLAGS=--record`` ran in a clean clone of commit 65a730b, from synthesis through the ECO stage to GDS, then the sign-off command and the own checks. The layout has the port output stages at their pins (the sh_clk window fix), the ECO cell names without brackets, and the RTL of the standby run r11.

The sign-off command ended::

   SIGNOFF PASS coquina_sfmt: 28 passed; not applicable: lock, frozen, rebuilt, levels, faults, record

Lock was not applicable because the clone had no locked limits beside it, and record because the run wrote ``runs/signoff.csv``. Setup slack was +0.670 ns (functional, slow), hold +0.060 ns (shift, fast), static IR drop 0.03%, DRC (main rules) and LVS clean, coverage 100% of lines and branches, mutants 28 of 30 and 19 of 20.

The own checks gave 7 passed and 1 failed::

   window (slow): outputs change from 0.523 to 0.691 ns after sh_clk's fall, allowed 0 to 1.2
   clk_core   all   9603   2.100   2.367   2.505   insertion 2.505 (limit 2.7), skew 0.406 (limit 0.6)
   clk_core flops behind regional gates: 9358 of 9594, 97.5% (limit 85% at least)
   standby 1.999 mW against full load 13.016 mW: 15.4% (limit 15%)
   power ratio: FAIL, standby is 15.4% of full load, over 15%

.. list-table::
   :header-rows: 1

   * - Figure
     - r11
     - r12
   * - sh_clk window, slow (ns after the fall)
     - -0.719 to +0.45 (fail)
     - +0.523 to +0.691
   * - clk_core insertion (ns)
     - 2.532
     - 2.505
   * - standby against full load
     - 14.4%
     - 15.4% (fail)

The window fix put a delay cell and a buf_4 in front of each of the 53 data pins, and every port stage on the ungated root clock, which added 0.12 mW to standby. The next change gates the port output registers on the sh_clk period, which gave 12.6% on an earlier layout. It was not made in this session, because it needs a whole new sign-off run.
