Two Murphi models are checked with Rumur, which writes a C verifier that is
compiled with ``cc -O2 -mcx16`` and run on four threads. The message model
follows the learning engine and the partitions as communicating state
machines. The cycle model steps the lookup pipeline, the probes, the access
arbiters and the stash one clock at a time. Both are run by
``model/murphi/run.sh``, which fails when a model reports an error or runs
past five minutes.

Message model
~~~~~~~~~~~~~

``model/murphi/sbl_msg.m`` holds the engine and two partitions. Every
partition returns its items to the engine in order: lookup results, probe
results and ``acc_done`` of reads and writes. A lookup or probe enters both
partitions at once, as the key does. The engine runs learn commands and
stash drains (a search of up to three probes, then up to three writes), aging
steps (a read in every partition, then a zero write in each partition that
reports an expiry) and APB entry accesses. A search may end at any complete
result, so the probes still in flight return as stale results, which the
one-bit probe generation must drop. One core reset can come in any state, and
each partition takes it and leaves it at its own time.

An item that the engine's state does not expect is an error. The checks are
listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Error when
   * - ownership
     - an access is sent to a partition that has one outstanding, or that is
       in reset or in its clearing pass
   * - expected items
     - a probe result arrives with no probe in the engine's tag queue, or an
       ``acc_done`` arrives that no access of that kind asked for
   * - order
     - a result of an earlier search is taken as live
   * - deadlock
     - a reachable state exists from which the engine never returns to idle
       (a Rumur liveness property)

The model leaves out the table contents, the outcome of each search (it is
chosen freely), lookups' timing against accesses, and APB register
accesses, which do not use the partitions.

Cycle model
~~~~~~~~~~~

``model/murphi/sbl_pipe.m`` holds two ways of two banks with one row each,
four keys, a stash of one entry and a lookup that may enter the descriptor
register in every cycle. Each cycle moves the key register (c1), the stash
compare (c2), the hash index (c3) and the SRAM read edge (c4), and carries
probe results through c4 to c8, where the engine takes them. An access
passes the engine's output register, the top's copy beside the partition and
the partition's access buffer, and a write is performed at the first read
edge where no search reads its bank (R1). ``acc_done`` reaches the engine two
cycles after the write edge. The engine follows the design: it issues one
probe per cycle when c0 is empty, takes results in issue order and drops
those of an ended search by their generation, searches breadth first with
the command key's probe first, writes the deepest move first and issues each
write after the ``acc_done`` of the one before (R2), and clears a drained
stash entry after the ``acc_done`` of its table write (R4). A drain attempt
follows every command while the stash holds an entry.

Two hash tables are chosen at the start. In the first, a depth-two move is
reached, because a depth-two path needs four keys with two ways. In the
second, every key has the same two slots, so the stash fills, drains and
rejects. The checks are listed below.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Error when
   * - no false miss
     - a lookup of a bound key misses, unless a command on that key is in
       progress during the lookup's flight
   * - no invented binding
     - a lookup of an unbound key hits, with the same exception
   * - bindings at command end
     - a key is held a number of times other than once when bound and zero
       times when not
   * - R2
     - a write overwrites a bound entry that is held nowhere else, unless the
       write is that entry's own delete
   * - R4
     - a drained stash entry is cleared while its key is in no way
   * - ownership
     - a second access is sent to a partition before its ``acc_done``
   * - progress
     - the engine is busy for more than 10 cycles without a step (probe
       grant, live result, access issue, ``acc_done``) while no descriptor is
       in flight

Only the engine writes the tables, because no other rule of the model can.
The model leaves out lease expiry and the aging pass, check-bit errors, APB
entry accesses, the core reset, and the result stages after c4 for lookups,
whose outcome is fixed at the read edge. The drain interval is one command
instead of eight, which reaches the same states in fewer steps.

Results
~~~~~~~

The runs below were made with Rumur 2025.02.02 on four threads. Each mutant
changes one constant of its model and breaks one rule, and ``run.sh``
requires it to fail with the error named for it, so every check has been
seen to fail.

.. list-table::
   :header-rows: 1
   :widths: 14 40 14 10 22

   * - Model
     - Variant
     - States
     - Time (s)
     - Result
   * - message
     - design
     - 56,964
     - 1
     - no error
   * - message
     - 1, reset ends before every partition has taken it
     - 102
     - 0
     - one access outstanding fails
   * - message
     - 2, engine acts on the result of one partition
     - 6,714
     - 0
     - earlier search's result taken as live
   * - message
     - 3, command ends at the issue of its last write
     - 1,976
     - 0
     - second access before ``acc_done``
   * - message
     - 4, no generation check on probe results
     - 1,834
     - 0
     - earlier search's result taken as live
   * - cycle
     - design
     - 20,745,174
     - 176
     - no error
   * - cycle
     - 1, stash entry cleared at the issue of its table write
     - 8,901,749
     - 76
     - false miss
   * - cycle
     - 2, writes issued without waiting for ``acc_done``
     - 4,481,029
     - 41
     - R2
   * - cycle
     - 3, command key written first
     - 4,763,633
     - 41
     - R2
   * - cycle
     - 4, ``acc_done`` taken from way 0 only
     - 607,415
     - 5
     - progress

Neither model finds an error in the design. Two constraints came out of the
message model and hold in the design as specified. First, the engine must take
the four results of a probe together. If it acts on one partition's result,
two searches can end while another partition still returns results of the
first, and the third search, which has the same one-bit generation, takes one
of them as its own. The results arrive together because every partition
takes the key in the same cycle and has the same fixed latency. Second, the
core reset must last until every partition has taken it. Otherwise an access
sent before the reset stays in a partition's buffer and returns an
``acc_done`` to an engine that has forgotten it. The minimum reset length of
43 cycles is far longer than the two registers of the partition reset copies.

Decisions
~~~~~~~~~

The following choices were made in writing the models:

* Four keys, not three, because with two ways a depth-two path needs the
  command key and three occupants.
* One row per bank, because R1 is decided by the bank, and rows only add
  states.
* The false-miss check exempts a lookup of the key under command, which the
  specification declares free, and covers every key that is moved or
  drained.
* The progress check counts only cycles with no descriptor in flight,
  because the specification allows lookups in every cycle to stop learning.
* The cycle model's engine is deterministic apart from the command it is
  given, so its searches and moves are those of the design and not free
  choices.
