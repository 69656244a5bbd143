top-pb1: the top's port buffers at the pins, trial
==================================================

Why
---

In the release run ``rel3`` the read-back of the top's timing views failed:
the views gave 12 ``scan_in`` ports up to 34 ps more hold slack than the
netlist on its SPEF (``runs/rel3.rst``). These ports feed the partitions'
scan inputs. The top's port buffers were placed by the placer, beside the
logic that they drive, so the long wire from each ``scan_in`` pin to its
partition was the port's own net. A timing view lumps a port's net into the
pin's capacitance, so the reasoning was that the view sees the input edge
later than the netlist does, whose SPEF gives the wire's resistance.

What ran
--------

A worktree of ``9f244fd`` with ``PORT_BUFFERS_AT_PINS`` set to 1 in the top's
settings, which moves each port buffer beside its pin after the first
placement, as the partition has done since ``c99d21e``. The partition's build
and sign-off run were copied from run ``rel4``. The top's flow ran from its
floorplan, 184 port buffers were moved, and the layout was then signed off
whole, handed off and read back, all at 8 threads.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rel4`` (buffers by their logic)
     - ``top-pb1`` (buffers at the pins)
   * - Top sign-off
     - OPEN, mutants only
     - OPEN, mutants only (and the record check, whose figures had moved)
   * - Setup, slow (ns)
     - +0.704
     - +0.552
   * - Hold, worst corner (ns)
     - +0.096
     - +0.110
   * - Hold buffers
     - 904 (1.52%)
     - 923 (1.51%)
   * - Cell area (um2)
     - 629,205
     - 633,055
   * - View minus netlist port slack, slow (ps)
     - setup -37.0 to +1.5, hold -4.3 to +34.3
     - setup -10 to +2, hold -4 to +2
   * - Read-back of the top's views
     - FAIL, 12 ``scan_in`` ports in hold at every corner
     - PASS, 0 findings

The gap at ``scan_in`` is gone with the wire off the port's net, which
confirms the cause. The record check then failed only because the top's
figures had moved, so they were recorded again on this layout (``cd5a01a``)
before the next whole run.

The partition's read-back, traced
---------------------------------

The partition's views still give 7 inputs up to 4.4 ps more setup slack
(``broadcast_pass_in[41]``) and 204 outputs up to 3.6 ps more hold slack
(``partial_pass_out[6]``) than the netlist at the slow corner. Path reports of
both ports, on the views and on the netlist with rel4's hand-off SDC and SPEF,
give the cause:

* The view's clock pin takes the clock 1.1 ps later (0.0894 against
  0.0883 ns), since the pin's net is lumped into the pin's capacitance.
* The rest is the interpolation of the view's tables between the library's
  index steps. At ``broadcast_pass_in[41]`` the hand-off SDC's
  ``sg13g2_buf_1`` on 0.160 pF gives 1.05 ns of input transition, between
  the steps at 0.64 and 1.26 ns; ``partial_pass_out[6]`` is driven through
  an ``sg13g2_inv_2`` into 0.205 pF.

With the top's own worst conditions in their place (a ``sg13g2_buf_4`` on the
broadcast inputs, 0.095 pF on the outputs), the same six ports gave +1.3 to
+3.1 ps. The views can't be made finer than their tables, so this stays in
``signoff/pending``, and the integration notes ask for 5 ps of margin where
the partition is timed by its views.

Mutant proofs with more time
----------------------------

``signoff run --only mutants`` of the top with ``patience = 8`` in a copy of
its configuration, in place of 2, gave the same 25 of 30 and the same five
survivors. Each survivor's proof ran under the same 20 s processor limit as
before and ended without an answer, so the setting does not reach the
proofs.
