First synthesis at depth 32
===========================

The first synthesis of the whole RTL ran with ``WINDOW_DEPTH`` = 32, the
stock flow's synthesis with the project's script (leaf clock gates from
register enables, RVT and LVT cells, no adder map). Its statistics:

.. code-block:: text

       98249 2.08E+04 cells
       18572 5.42E+03   DFFHQNx1_ASAP7_75t_R
        7350  321.489   INVx1_ASAP7_75t_R
        5619  409.625   BUFx2_ASAP7_75t_L
         299    78.47   ICGx1_ASAP7_75t_R

A later synthesis of the same depth after small RTL fixes gave 96,044
cells, of which about 7,700 were buffers. One issue port synthesized alone
gave 25,952 cells.

The count is about twice the planned 50,000 instances. The windows and timers
hold the expected share of the design, so the plan's estimate per cell was
low, not the design's share. Every ASAP7 flip-flop has only an inverted
output, and 256 six-bit timers and the window entries each need a flip-flop,
an inverter and a gate or mux per bit.

Decision: ``WINDOW_DEPTH`` is set to 24, the accepted depth nearest the plan.
The bench passes at 24 with the same worst drain step as at 32, so the drain
bound stays 0.6N + 300. Nothing was cut from the function to reach a count.
