Reset-domain crossings
======================

The sign-off crossing check does not judge reset-domain crossings, so
``make reset_crossings`` runs ``scripts/reset_crossings.tcl`` in the router on
the synthesized netlist. It holds the functional mode (``test_mode`` = 0,
``scan_en`` = 0) by case analysis and walks forward from each reset port
through wires and enabled cell arcs. The walk stops at asynchronous clear
pins, and each register whose clear pin it reaches joins that port's reset
domain and starts a new walk from its outputs. Every data pin, clock gate
enable, clock pin or SRAM input that a walk reaches through a clear arc is a
crossing unless its register is in the same domain. A clock gate is in the
domain only when every register behind it is. Each crossing must match an
entry of ``scripts/reset_crossings_allowed.tcl``, which gives the reset port,
the receiving instances and the reason. An entry that matches nothing fails
too.

Pins that a port reaches before any clear arc are asynchronous inputs, which
the sign-off crossing check judges, so they are listed but not judged here.
The same goes for output ports, whose receivers are outside the block.

Before the fix
--------------

The first netlist checked was synthesized from commit 64c8d51 (the same
netlist, byte for byte apart from its header line, as a fresh synthesis of
that commit). There ``cfg_rst_n`` reached the port side through
``u_cfg_reset_sync`` and the core side of the handshake through
``u_handshake_reset_sync``, both ``reset_sync`` with asynchronous assertion.
The check found 44 crossings of ``cfg_rst_n``, none of them allowed:

.. code-block:: text

   crossing cfg_rst_n u_core_regs.u_bank_gate.u_cell/GATE sg13g2_slgcp_1 gate_enable from u_core_regs.core_ack$_DFFE_PP0P_, u_core_regs.u_req_sync.stage2_q$_DFF_PP0_: NOT ALLOWED
   crossing cfg_rst_n u_core_regs.overrun_clear$_DFF_PP0_/D sg13g2_dfrbp_1 data from u_core_regs.core_ack$_DFFE_PP0P_, u_core_regs.u_req_sync.stage2_q$_DFF_PP0_: NOT ALLOWED
   crossing cfg_rst_n u_cfg_port.u_held_gate.u_cell/GATE sg13g2_slgcp_1 gate_enable from u_cfg_port.core_req$_DFFE_PP0P_, u_cfg_port.port_addr[4]$_DFF_PP0_, u_cfg_port.port_addr[5]$_DFF_PP0_, and 5 more: NOT ALLOWED
   crossing cfg_rst_n u_cfg_port.held_write$_DFF_P_/D sg13g2_dfrbp_1 data from u_cfg_port.port_write$_DFF_PP0_: NOT ALLOWED
   cfg_rst_n: 87 pins reached through clear arcs, 43 in the domain, 44 crossings (0 allowed, 44 not allowed)
   FAIL cfg_rst_n: 44 crossings outside the allowed list

On the core side, the request synchronizer and the acknowledge clear at
once, so the write strobe can fall inside the setup window of the bank clock
gate, of ``overrun_clear`` and of the 16 ``capture`` registers, which are in
the ``rst_n`` domain and not in reset. On the port side, the cleared request,
address, data and write flag reach the held transfer registers, which have no
reset, and the enable of their clock gate.

After the fix
-------------

In the fixed RTL, ``cfg_rst_n`` is sampled by two ``sync_2ff`` and clears
the handshake registers synchronously, while ``rst_n`` keeps its
asynchronous assertion through ``u_core_reset_sync``. Its netlist was
synthesized from the RTL of commit e865b86, which also holds the new output
sample spacing in ``seg_delay.sv``. That adds three registers to the
``rst_n`` domain. The only pins that
``cfg_rst_n`` reaches are the first stages of its two synchronizers, and no
crossing is left outside the allowed list.

.. list-table::
   :header-rows: 1

   * - Netlist
     - ``rst_n`` domain
     - ``rst_n`` crossings
     - ``cfg_rst_n`` domain
     - ``cfg_rst_n`` crossings
     - Result
   * - commit 64c8d51
     - 3,324 registers
     - 169, all allowed
     - 73 registers
     - 44, none allowed
     - 4 passed, 1 failed
   * - fixed RTL
     - 3,327 registers
     - 169, all allowed
     - none
     - none (2 synchronizer inputs left to sign-off)
     - 5 passed, 0 failed

The 169 allowed ``rst_n`` crossings are the same in both netlists: 150 SRAM
inputs (address, data, ``A_MEN``, ``A_REN`` and ``A_WEN`` of the four
macros), ``core_ack`` and the 16 bits of ``core_rdata`` of the handshake, and
the first stages of the ``u_core_reset_sync`` and ``u_overrun_sync``
synchronizers in ``cfg_clk``. Their reasons are in the allowed list.

The bad case ``tests/cases/reset_crossings_bad.sh`` checks a small netlist in
which a flag cleared by ``rst_n`` feeds a register without reset and the clock
gate of a register cleared by ``cfg_rst_n``. The check fails on both and
passes a third register in the ``rst_n`` domain.

Not checked
-----------

The check was run on synthesized netlists only, in the functional mode. The
scan mode, the netlist after scan stitching and the final netlist were not
checked. The 32 output ports that ``rst_n`` reaches were not judged. No
simulation was run of ``rst_n`` falling just before a core access, which is
what the reasons for ``core_ack`` and ``core_rdata`` rest on.
