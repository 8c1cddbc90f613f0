===================================
Burdock-SBL interface specification
===================================

.. sectnum::
   :suffix: .

Interfaces
==========

Burdock-SBL is seen through five interfaces at its top level ``sbl``: the
descriptor input, the verdict output, the learn command port, the learn
status output and the APB port. Each hardened partition ``sbl_way`` is seen
through its search, access, result and configuration ports. The formats of the descriptor, verdict, learn command and status and the
register map are given in the Burdock-SBL specification, sections 2 and 6.

A cycle is one period of ``clk`` unless ``pclk`` is named. A signal presented
in cycle n is sampled at the rising edge that ends cycle n. Every output of
both levels comes straight from a register, except ``lrn_ready``,
``vrd_valid`` and ``lst_valid``, which are also gated by the reset.

Ports
=====

Top level
---------

The ports of ``sbl`` are listed below. The budgets are the external delays
that the constraints apply, counted from the mean clock arrival at the
registers.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 7 12 48

   * - Port
     - Dir
     - Width
     - Clock
     - Budget
     - Description
   * - ``clk``
     - in
     - 1
     -
     -
     - core clock, 941 ps
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - in 300 ps
     - core reset, active low, synchronous
   * - ``pclk``
     - in
     - 1
     -
     -
     - APB clock, 10.0 ns, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - ``pclk``
     - in 4.0 ns
     - APB reset, active low, synchronous
   * - ``desc_valid``
     - in
     - 1
     - ``clk``
     - in 330 ps
     - descriptor valid. There is no ready, and every descriptor
       presented outside reset is taken.
   * - ``desc_data``
     - in
     - 118
     - ``clk``
     - in 330 ps
     - descriptor
   * - ``vrd_valid``
     - out
     - 1
     - ``clk``
     - out 470 ps
     - verdict valid, one cycle for each descriptor
   * - ``vrd_data``
     - out
     - 36
     - ``clk``
     - out 470 ps
     - verdict
   * - ``lrn_valid``
     - in
     - 1
     - ``clk``
     - in 420 ps
     - learn command valid
   * - ``lrn_data``
     - in
     - 128
     - ``clk``
     - in 420 ps
     - learn command
   * - ``lrn_ready``
     - out
     - 1
     - ``clk``
     - out 420 ps
     - the queue takes a command in this cycle
   * - ``lst_valid``
     - out
     - 1
     - ``clk``
     - out 420 ps
     - learn status valid, a one-cycle pulse without ready
   * - ``lst_data``
     - out
     - 32
     - ``clk``
     - out 420 ps
     - learn status
   * - ``apb_addr``
     - in
     - 12
     - ``pclk``
     - in 4.0 ns
     - byte address, bits [1:0] ignored
   * - ``apb_sel``, ``apb_enable``, ``apb_write``
     - in
     - 1
     - ``pclk``
     - in 4.0 ns
     - APB3 transfer control
   * - ``apb_wdata``
     - in
     - 32
     - ``pclk``
     - in 4.0 ns
     - write data
   * - ``apb_rdata``
     - out
     - 32
     - ``pclk``
     - out 4.0 ns
     - read data, valid with ``apb_ready``, 0 on writes and errors
   * - ``apb_ready``
     - out
     - 1
     - ``pclk``
     - out 4.0 ns
     - transfer ends in this cycle
   * - ``apb_slverr``
     - out
     - 1
     - ``pclk``
     - out 4.0 ns
     - transfer ends with an error, valid with ``apb_ready``
   * - ``scan_en``
     - in
     - 1
     -
     -
     - 1 in shift mode, 0 in functional mode, also the clock gates'
       test enable
   * - ``scan_in``
     - in
     - 64
     -
     -
     - chain inputs. Bits [8i+7:8i] feed the eight chains of ``u_wayi``,
       bits [63:32] the top's own chains.
   * - ``scan_out``
     - out
     - 64
     -
     -
     - chain outputs, in the same order

Partition
---------

The ports of ``sbl_way`` are listed below. Every input goes straight into a
register and every output comes straight from one. All ports are on ``clk``
and carry 565 ps input and output delays.

.. list-table::
   :header-rows: 1
   :widths: 20 6 7 67

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``
     - in
     - 1
     - core clock
   * - ``rst_n``
     - in
     - 1
     - reset, active low, registered inside the partition
   * - ``srch_valid``
     - in
     - 1
     - search request, one per cycle at most
   * - ``srch_probe``
     - in
     - 1
     - the search is a learning probe, so the entry is returned on
       ``rd_data``
   * - ``srch_key``
     - in
     - 98
     - search key
   * - ``acc_valid``
     - in
     - 1
     - access request, a one-cycle pulse. At most one access is outstanding.
   * - ``acc_write``
     - in
     - 1
     - 1 write, 0 read
   * - ``acc_bank``, ``acc_row``
     - in
     - 3, 8
     - location of the access
   * - ``acc_wdata``
     - in
     - 128
     - full codeword of a write, written as given
   * - ``acc_done``
     - out
     - 1
     - one-cycle pulse when the access has finished
   * - ``cfg_seed``
     - in
     - 64
     - hash seed, tied per instance at the top
   * - ``cfg_epoch``
     - in
     - 8
     - current epoch
   * - ``cfg_lease_limit``
     - in
     - 8
     - lease limit
   * - ``res_valid``
     - out
     - 1
     - result of a search, 0 for an access read
   * - ``res_probe``
     - out
     - 1
     - the search was a probe
   * - ``res_match``
     - out
     - 1
     - entry valid, key equal, no double-bit error
   * - ``res_expired``
     - out
     - 1
     - entry valid, no double-bit error and (epoch - stamp) mod 256 above the
       lease limit, independent of the match
   * - ``res_static``
     - out
     - 1
     - static bit of the entry
   * - ``res_free``
     - out
     - 1
     - entry not valid and no double-bit error
   * - ``res_bank``, ``res_row``
     - out
     - 3, 8
     - location searched or accessed
   * - ``res_ecc_corr``
     - out
     - 1
     - a single-bit error was corrected
   * - ``res_ecc_fail``
     - out
     - 1
     - double-bit error. The entry never matches, is never free and never
       expires.
   * - ``rd_valid``
     - out
     - 1
     - ``rd_data`` holds the entry of a probe or an access read
   * - ``rd_data``
     - out
     - 128
     - corrected codeword, check bits included, or the raw word on a
       double-bit error
   * - ``init_done``
     - out
     - 1
     - the clearing pass has finished
   * - ``scan_en``
     - in
     - 1
     - shift enable and clock gate test enable
   * - ``scan_in``, ``scan_out``
     - in, out
     - 8
     - eight scan chains

Interface timing
================

Descriptor and verdict
----------------------

A descriptor is taken in every cycle with ``desc_valid`` and ``rst_n`` high.
Its verdict appears on ``vrd_*`` exactly 11 cycles later, with ``vrd_valid``
high for one cycle, and verdicts leave in descriptor order. The path through
both levels is shown below for a descriptor presented in cycle 0.

=====  =====  ===========================================================
Cycle  Stage  Seen at
=====  =====  ===========================================================
0             ``desc_valid``, ``desc_data`` at the top's west pins
1      c0     descriptor register, VLAN table address
2      c1     key register, ``srch_*`` at every partition's pins
3      c2     partition search register, stash compare result
4      c3     hash index register
5      c4     SRAM output of the owned bank
6      c5     read-data register
7      c6     check and correction register
8      c7     ``res_*`` and ``rd_*`` at every partition's pins
9      c8     top result register
10     c9     merge and policy register
11     c10    ``vrd_valid``, ``vrd_data`` at the top's east pins
=====  =====  ===========================================================

The verdict of a descriptor reflects the VLAN table as read at the end of
cycle 1, the stash as compared in cycle 2 and the table as read at the end of
cycle 4. Lookups are never delayed, so
the latency holds at every load.

Learn command and status
------------------------

A command is transferred at each rising edge of ``clk`` at which
``lrn_valid`` and ``lrn_ready`` are both high. The sender need not hold
``lrn_valid`` for any cycle in which ``lrn_ready`` is low. Outside reset and
the clearing pass, ``lrn_ready`` is low exactly when the queue holds 128
commands. No accepted command is lost except by a core reset.

Each accepted command gives exactly one status, in command order, as a
one-cycle pulse on ``lst_valid``. There is no ready, so the receiver must take
every status. The time from command to status depends on the queue, the
search and the lookup load. An add of a key with a free candidate takes a
probe and one write. The worst add at 0.56 lookups per cycle takes about
80 cycles from the start of the command.

Partition search and result
---------------------------

A search presented on ``srch_*`` in cycle s is sampled at the end of cycle s.
The result registers load 5 cycles later, at the end of cycle s + 5, so
``res_*`` and, for a probe, ``rd_*`` are valid in cycle s + 6 only. The top
samples them at the end of that cycle into c8. Seen from the top, a probe
placed in the key register returns 7 cycles later in the c8 register.

The result fields of each kind of read are listed below.

.. list-table::
   :header-rows: 1
   :widths: 34 22 22 22

   * - Field
     - Lookup
     - Probe
     - Access read
   * - ``res_valid``
     - 1
     - 1
     - 0
   * - ``res_probe``
     - 0
     - 1
     - 0
   * - ``res_match``
     - compared
     - compared
     - 0
   * - ``res_expired``, ``res_static``, ``res_free``, ``res_ecc_corr``,
       ``res_ecc_fail``
     - from the entry
     - from the entry
     - from the entry
   * - ``res_bank``, ``res_row``
     - hash index
     - hash index
     - accessed location
   * - ``rd_valid``
     - 0
     - 1
     - 1
   * - ``acc_done``
     - 0
     - 0
     - 1

While ``init_done`` is low the partition forces the results of searches to a
miss. ``res_match``, ``res_expired``, ``res_free``, ``res_static``,
``res_ecc_corr``, ``res_ecc_fail`` and ``rd_valid`` are 0, and ``res_valid``
still follows ``srch_valid``. A search is taken in every cycle in which the
partition's ``rst_n`` is high.

A change on ``cfg_epoch`` or ``cfg_lease_limit`` presented in cycle y is used by
every result valid from cycle y + 2 on. ``cfg_seed`` is a constant.

Partition access
----------------

An access is requested by a one-cycle pulse on ``acc_valid`` in cycle a, with
``acc_write``, ``acc_bank``, ``acc_row`` and ``acc_wdata`` valid in the same
cycle. The top sends no access before ``init_done`` and no second access
before the ``acc_done`` of the first. The access is held in a buffer and
performed as follows.

* A write is performed at the end of the first cycle w, with w >= a + 2, in
  which the hash index register holds no search for the same bank.
  ``acc_done`` is high in cycle w + 1, so at the earliest in cycle a + 3.
* A read is performed at the end of the first cycle r, with r >= a + 2, in
  which the hash index register holds no search at all. It then passes the
  c5, c6 and c7 stages of a search, and ``rd_valid``, ``rd_data``, the result
  fields and ``acc_done`` are valid in cycle r + 4, at the earliest in cycle
  a + 6.

A write is in the SRAM when ``acc_done`` is seen, so a search presented in
that cycle or later reads the new word. A lookup can therefore delay an access
for as long as lookups keep its bank, or for a read any bank, busy.

APB transfer
------------

A transfer is an APB3 setup phase (``apb_sel`` high, ``apb_enable`` low) for
one ``pclk`` cycle, followed by an access phase (``apb_enable`` high) that ends
in the cycle with ``apb_ready`` high. The master holds address, control and
write data until then. ``apb_ready`` is high for one cycle per transfer, and
``apb_rdata`` and ``apb_slverr`` are valid in that cycle only.

Every register lies in the core domain, so every transfer crosses the
handshake of the specification, section 8. The request is raised at the end
of the setup phase when the crossing is idle, and a transfer that the core
answers has at least 3 wait states. A register access has exactly 3 when at
least one ``pclk`` cycle separates its setup phase from the previous
transfer's ``apb_ready``, that transfer did not time out, and no reset acts
during it or ends within the 4 ``pclk`` cycles before its setup phase. More
wait states come when the transfer follows another closely, waits for the
core to finish an abandoned access, or starts an entry or VLAN operation,
which completes only when the operation is done.

A transfer ends with ``apb_slverr`` in the three cases below, and in no other.
Unmapped offsets, writes to read-only registers and unused operation codes
give no error.

.. list-table::
   :header-rows: 1
   :widths: 32 38 30

   * - Case
     - End of the transfer
     - Effect
   * - timeout, the core has not answered
     - in the 64th cycle of the access phase (63 wait states)
     - a write may still take effect later
   * - core reset during the transfer
     - no later than the fourth ``pclk`` cycle after the first ``clk`` edge
       that samples ``rst_n`` low
     - none that survives the core reset
   * - core in reset at the start
     - after 1 wait state, or 2 when the transfer starts in the first
       ``pclk`` cycle with ``presetn`` high. In the first ``pclk`` cycle with
       ``presetn`` high, a transfer may instead be served when ``rst_n`` rises
       during its setup phase.
     - none

A transfer whose answer arrives first ends normally, even when a core reset
follows at once.

Scan
----

In shift mode both clocks run at 10.0 ns and ``scan_en`` is 1. Every chain
holds at most 250 flip-flops. The chains are built of ``SDFHx1`` flip-flops
and invert at every stage, so a chain of n flip-flops returns its input
inverted when n is odd. The chain outputs are tied to 0 until the chains are
stitched after placement.

Resets at the ports
===================

The effect of each reset, its minimum length and the first transfer that
each port accepts after it are given in the Burdock-SBL specification,
section 7. The ports behave as follows while a reset is held.

* ``desc_*`` is ignored in every cycle with ``rst_n`` low, and a descriptor in
  the first cycle with ``rst_n`` high is taken.
* ``lrn_ready`` is low from the first cycle with ``rst_n`` low, so a command
  presented in that cycle is not taken.
* ``vrd_valid`` and ``lst_valid`` can still be high in the first cycle with
  ``rst_n`` low and are low from the second, until new verdicts and statuses
  are due after the reset.
* An APB transfer ends as in the table of section 3.5.
* In a partition, the one-bit outputs are cleared from the second cycle
  after its ``rst_n`` falls, and ``init_done`` rises 257 cycles after its
  ``rst_n`` rises. The data outputs (``res_bank``, ``res_row`` and
  ``rd_data``) are not reset. They hold their last value until the next
  result or read, and are only read while ``res_valid`` or ``rd_valid`` is
  high.

Where requests meet
===================

The table below gives, for every place where two requests can meet on one
address or resource, the outcome at the ports or that the order is free. A
free order means that the testbench must accept either outcome, and only in
the window given. Outside these windows the verdicts follow the table
exactly.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Requests
     - Outcome
   * - lookup against an add or delete of the same key
     - Free for a descriptor presented from the cycle in which the command is
       taken up to 11 cycles after its ``lst_valid``. The lookup sees the key
       as before or as after the command. Earlier descriptors see the state
       before, later ones the state after.
   * - lookup against a move of another entry during an add
     - Never a false miss. A moved key hits in every cycle, and its location
       may be the old or the new one while the move is in progress. The
       merge order settles the duplicate hit.
   * - lookup against a stash reinsertion
     - Never a miss for the key being drained. The location may be the stash
       or the way during the attempt.
   * - lookup against lease expiry and the aging pass
     - A key whose age passes the lease limit gives EXPIRED from the epoch
       step on, and MISS once the aging pass or a drain attempt has deleted
       it. Both are free for an expired key. For a descriptor presented within
       16 cycles before or after an epoch step, a key whose expiry changes at
       that step may give either outcome. In the frozen design this holds for
       static keys as well. While CTRL.aging_en is clear, an expired entry is
       deleted only by a drain attempt, a command or an entry write, so it
       gives EXPIRED until then. An aging step under way when the bit is
       cleared ends within 256 cycles of that write's ``apb_ready``, and a
       drain attempt begins within 256 cycles of the status that makes it due.
   * - placing the epoch steps
     - The first step follows the core's copy of an EPOCH_PERIOD write by
       P cycles, and later steps follow every P cycles. The core copies the
       write in some cycle between the start of its setup phase and its
       ``apb_ready``, so the testbench must place each step within that
       interval, shifted by a whole number of periods.
   * - epoch step or LEASE_LIMIT write against a command, drain attempt or
       aging step
     - Each probe and aging read judges expiry with the values of its own
       compare cycle, so one search may see some entries before the change
       and others after it.
   * - probes and lookups sharing the key register
     - A probe enters the key register only in a cycle with no descriptor in
       c0, so lookups are never delayed. Learning stops while descriptors
       arrive in every cycle, and resumes with the first free cycle.
   * - access and lookup on one bank
     - The lookup owns the bank, and the access waits. Nothing is visible at
       the top's ports except the time that learning takes.
   * - APB write of a register, a table or stash entry, or a VLAN word
       against lookups
     - The write takes effect in the core in some cycle between the start of
       its setup phase and its ``apb_ready``. Descriptors presented before the
       setup phase see the old value and descriptors presented after
       ``apb_ready`` the new one. Those in between may see either.
   * - APB entry operation against learn commands
     - Entry operations run between commands, so they see or change the table
       before or after a whole command, never in its middle. A pending entry
       operation runs at the next command boundary, ahead of the next
       command.
   * - APB VLAN operation against descriptors at full rate
     - The operation waits for a cycle with no descriptor in c0. With a
       descriptor in every cycle the transfer times out, and a timed-out write
       takes effect at the first free cycle.
   * - APB counter read against the events counted
     - The value is the count at some cycle between the start of the setup
       phase and ``apb_ready``.
   * - learn queue full
     - ``lrn_ready`` is low and nothing is lost. The sender holds or withdraws
       its command.
   * - learn queue empty
     - The engine runs aging steps back to back while CTRL.aging_en is set,
       and STATUS[23:16] reads 0.
   * - two commands on the same key
     - They run in queue order, and the second sees the table as the first
       left it.
   * - core reset against transfers in flight
     - Every descriptor whose verdict has not appeared is dropped, every
       queued command without a status is lost, and a pending APB transfer
       ends with ``apb_slverr``. The table, stash and VLAN table are cleared.
   * - APB reset against transfers in flight
     - The APB transfer ends (the bus master is reset with the port). Lookups
       and learning run on. A write that the core had already copied takes
       effect.
   * - APB transfer after a timeout or an APB reset
     - No new request is raised until the core reports the old access
       finished and its acknowledge is low. The new transfer waits for it and
       can time out itself.
