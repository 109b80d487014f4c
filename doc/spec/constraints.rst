Timing constraints
==================

The block is timed in two modes. In the functional mode ``func`` both clocks
run at their operating rates, and in the scan shift mode ``shift`` both run at
25 MHz with every chain shifting. Each mode has one constraint file, and both
read the drivers, loads and derates from a shared file:

================================ ==================================================
File                             Contents
================================ ==================================================
``constraints/func.sdc``         functional mode: clocks, case analysis, reset
                                 bounds
``constraints/shift.sdc``        scan shift mode: clocks, case analysis, port
                                 budgets, reset bounds
``constraints/func_ports.sdc``   port budgets of the functional mode
``constraints/crossings.sdc``    bounds between ``core_clk`` and ``ring_clk``
``constraints/environment.sdc``  drivers, loads and on-chip variation
``constraints/flow.sdc``         the layout's constraints: the functional clocks
                                 and budgets with ``scan_en`` and ``test_mode``
                                 left free
================================ ==================================================

Clocks
------

========== ============ ============= ============== ================ ===============
Clock      Port         ``func``      ``shift``      Setup            Hold
                                                     uncertainty      uncertainty
========== ============ ============= ============== ================ ===============
core_clk   ``core_clk`` 8.695 ns      40 ns          0.26 ns          0.05 ns
ring_clk   ``ring_clk`` 40 ns         40 ns          0.26 ns          0.05 ns
========== ============ ============= ============== ================ ===============

The two clocks are asynchronous in both modes. Setup is timed at the slow
corner (1.08 V, 125 C) and hold at the fast corner, with derates of 0.95 early
and 1.05 late on every cell and net delay. Clock inputs are driven by
``sg13g2_buf_4`` and every other input by ``sg13g2_buf_2``. Every output drives
10 fF.

Functional mode
---------------

``scan_en`` and ``test_mode`` are held at 0 by case analysis. Port budgets
count from the mean clock arrival at the registers that the port's clock
reaches, so they hold after the clock tree is built. Every minimum delay is
0 ns.

================== ==================================================== =========== ========= ==========
Interface          Ports                                                Clock       Input     Output
================== ==================================================== =========== ========= ==========
Host port          ``host_*``                                           core_clk    3.5 ns    3.9 ns
Streams            ``s_axis_*``, ``m_axis_*``                           core_clk    4.7 ns    4.7 ns
Register ring      ``ring_in_*``, ``ring_out_*``                        ring_clk    16.0 ns   16.0 ns
Memory BIST        ``bist_*``                                           core_clk    3.5 ns    3.9 ns
Scan chains 0 to 6 ``scan_in[6:0]``, ``scan_out[6:0]``                  core_clk    3.5 ns    3.5 ns
Scan chain 7       ``scan_in[7]``, ``scan_out[7]``                      ring_clk    16.0 ns   16.0 ns
================== ==================================================== =========== ========= ==========

The BIST and scan budgets are set by this specification. The BIST controller
sits beside the block's north edge and is timed like the host port, with 40%
of the core period for its inputs and 45% for its outputs. A scan port takes
40% of the period of its chain's clock in either mode.

The budgets leave the block the following time between a port and its first
or last register, after the setup uncertainty:

=================== ================= ==================
Interface           Input to register Register to output
=================== ================= ==================
Host port, BIST     4.935 ns          4.535 ns
Streams             3.735 ns          3.735 ns
Scan chains 0 to 6  4.935 ns          4.935 ns
Ring, scan chain 7  23.74 ns          23.74 ns
=================== ================= ==================

Scan shift mode
---------------

``scan_en`` and ``test_mode`` are held at 1 by case analysis. Every data port
has an input and an output budget of 16.0 ns (40% of the shift period)
against the clock of its domain: ``ring_in_*``, ``ring_out_*`` and
``scan_in[7]``, ``scan_out[7]`` against ``ring_clk``, and all others against
``core_clk``.

Exceptions
----------

No path inside one clock carries an exception. Each exception below bounds a
path whose end is asynchronous to its start, and each is paired with a false
path for hold only, so the maximum delay stays in force.

======================================= ============== ============ ==================================================
Paths                                   Modes          Bound        Reason
======================================= ============== ============ ==================================================
``ring_clk`` to ``core_clk``            all            8.695 ns     request synchronizer and held configuration data
``core_clk`` to ``ring_clk``            all            8.695 ns     acknowledge and running flag synchronizers, held
                                                                    read data
from ``core_rst_n``, ``ring_rst_n``     ``func``       8.695 ns     reset release into the reset synchronizers
from ``core_rst_n``, ``ring_rst_n``     ``shift``      20.0 ns      reset pins drive every flop while ``test_mode``
                                                                    is high
from ``scan_en``, ``test_mode``         layout only    8.695 ns     static test controls, left free so that shift
                                                                    paths are repaired
======================================= ============== ============ ==================================================

The bound between the clocks follows from the handshake. Data is held from
before its request rises until the acknowledge returns. A request that reaches
the first synchronizer stage just before a receiving edge ``e`` loads the held
data no earlier than ``e + 2T``, where ``T`` is the receiving period. The data
left its register no later than the request, so a bound of one core period
lets it settle at least one core period (8.695 ns) before that load from the
ring to the core, and at least 71 ns before it from the core to the ring.

A reset is asserted asynchronously, so only its release is timed. In
functional mode the release reaches only the two flops of its synchronizer,
which resolve it, and one core period is the bound. In shift mode
``test_mode`` routes each reset pin to every flop of its domain, and the
tester changes the pins only while the clocks are still. Half the shift
period bounds that tree.

The layout is built with ``constraints/flow.sdc``. It times the functional
clocks and budgets with ``scan_en`` and ``test_mode`` free, so that the paths
from one scan flop to the next are timed and repaired for hold, and both
controls get a buffer tree. Sign-off holds both controls by case analysis in
each mode.
