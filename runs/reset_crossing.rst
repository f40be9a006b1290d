Reset crossing into the crossings' core halves
==============================================

Cause
-----

At a core reset alone the converter's reset (``core_shared_rst_n``) and the
lane reset pins were ``core_running``, which either reset pin clears at once.
The core halves of the two FIFOs, the pulse synchronizers' sources and the
BIST result register are reset by ``core_link_rst_n``, which follows only
after the fabric side has closed the ports. Flops cleared between
``core_clk`` edges (``held_select`` and the merger lanes' words, the
distributor's pop, the conversion and BIST finish pulses, ``fail_seen``)
therefore drove the inputs of halves that were still clocked. The output
FIFO's write half could store a torn word or advance its pointer over it,
and the port register could offer it on ``vox_``.

Fix
---

Commit d76a79e takes ``core_running`` through a two-stage synchronizer
(``u_reset_ctrl.u_running_sync``) and resets the converter and each lane
from registered copies of its output, reset by ``core_link_rst_n``. The
converter enters reset just after the third ``core_clk`` edge after
``core_rst_n`` falls, or the fourth if the synchronizer resolves late. ``core_running`` itself still closes the ports, so
``in_ready`` falls on the same ``fabric_clk`` edge as before.

Check
-----

``scripts/crossing_check.sh`` binds ``tb/crossing_monitor.sv`` into the
testbench and fails at any change of those inputs between ``core_clk`` edges
while ``core_link_rst_n`` is high. On the RTL of commit b313cdc it fails::

   ERROR at 187038.3 ns: output FIFO write half input changed at 187038.300 ns, between core_clk edges
   ERROR at 187038.3 ns: input FIFO head_pop input changed at 187038.300 ns, between core_clk edges
   +test=resets: fail (exit 0, last line 'BENCH FAIL', 190176 changes checked; see build/ownchecks/crossing/resets.log)
   ERROR at 128102.0 ns: BIST result register input changed at 128102.000 ns, between core_clk edges
   +test=bist: fail (exit 0, last line 'BENCH FAIL', 84287 changes checked; see build/ownchecks/crossing/bist.log)
   CROSSING-CHECK FAIL

On the RTL of commit d76a79e it passes::

   +test=resets: pass, 190181 changes checked
   +test=bist: pass, 84289 changes checked
   CROSSING-CHECK PASS

The sign-off bench (11 runs) passed on d76a79e's RTL, and the top's
coverage and mutant groups gave 27 of 30 and 20 of 20 in control, as
before. The four-state simulation passed.
