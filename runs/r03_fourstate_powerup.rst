Four-state run and the power-up reset order
===========================================

The first four-state run (``sh tests/fourstate/run.sh`` at commit 1828196, both resets held 12 cycles of their own clocks) failed::

   FOURSTATE FAIL met_ready unknown at 20.000 ns

The core reset was released at about 15 ns, while the ``clk_reg`` synchronizer of the register-port reset acts only on the third ``clk_reg`` edge, up to 30 ns. Until then the port's request flop is unknown, and the core took it through its synchronizer as a request, performed an access with an unknown address and data, and wrote ``run`` with an unknown value. In silicon this is a spurious register access at power-up.

The core cannot drop such a request by itself, because a request held through a core reset must be performed once after it. The interface now requires both resets to be held together for at least 8 ``clk_reg`` cycles (80 ns) at power-up, and the run holds the core reset for 96 ``clk`` cycles. It then passes (commit 6275cce), and the deliberate fault that takes the reset out of a register-bank gate in front of ``run`` makes it fail again.

Note that the reset terms of the existing gate enables are not what keeps the control outputs known in this run, because every flop that drives them is on the free clock. Removing the reset from any one of the 20 gate enables, or from all of them, still passed. Gate-level runs from random starts remain the check for the design review's finding DR7.
