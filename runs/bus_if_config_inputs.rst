Unregistered configuration inputs of the bus interface
======================================================

Run P4 of the run table missed setup by 558 ps on 64 endpoints:

.. code-block:: text

   Startpoint: cfg_agent_id[1] (input port clocked by clk)
   Endpoint: u_table.g_backoff[52].entry_wake[8]_reg
                               -558.2   slack (VIOLATED)

The partition's port budget gives the outside 1,000 ps of the cycle, because
every partition input is meant to go straight into a register. The agent id
and the backoff base instead fed the own-response decode and the wake-time
arithmetic directly. A report of register-to-register paths alone showed
every internal path with at least 4 ps of slack, so the fault was only at the
port.

Both inputs now have a register at the port. P7, on the new outline, came
within 0.1 ps, and P8 met timing with 2.8 ps to spare.
