Protocol models
===============

The tracker and reorder protocol is checked by two Murphi models in ``model/murphi``, run by rumur through ``make model``. Both count sequence numbers modulo 8 instead of 256, with four bitmap slots, so the wrap and the reuse of a descriptor address are reached within a few packets. Every error, failed invariant, deadlock (a state with no move) or run past five minutes fails the target.

.. list-table::
   :header-rows: 1

   * - model
     - scope
     - size
     - states
     - run time (4 threads)
   * - ``fhb_messages.m``
     - parser, tracker, pool, descriptor store and playout of two flows, each step one message
     - flow 0 with L = 1 and K = 2 (s0 = 0), flow 1 with L = 2 and K = 3 (s0 = 6)
     - 844,800
     - 35 s
   * - ``fhb_pipeline.m``
     - tracker and scheduler of one flow, cycle by cycle, with the descriptor SRAM's port timing
     - K = 4 in four slots
     - 106,496
     - 11 s

The message model sends frames of either flow in any order, duplicated, lost, late, too early, truncated, with the error flag on the last word, or cut by a reset. Playout of each flow reads a descriptor ahead, plays the first bit and then the last bit of the base packet in any interleaving with the frames. A message that arrives in a state that does not expect it is an error, for example a header while a packet is open or a release of a sequence number other than the base. The model checks that an extent is written only by the packet that owns it, that a played packet is exactly the committed packet of its sequence number and otherwise zeros, that the descriptor played in a slot carries that slot's sequence number, and that the bitmap holds exactly the committed packets of the window.

The pipeline model steps one clock cycle at a time. In each cycle the parser may give a header, a good or a bad last word, and the scheduler may issue a read-ahead, play a first bit and release the base. A descriptor write requested in cycle t lands at t+2, and a read issued in cycle t samples the array at t+2 and is in the scheduler's copy from t+2 on. A read and a write of one address sampled together give undefined data. The model checks that no descriptor is read and written in one cycle, that every header gets the right verdict, that a packet whose good last word comes no later than the cycle of its read-ahead plays, and that a later one never plays. Words may come every cycle, which is faster than the ingress slot of three cycles.

Both models also prove that the tracker can always close its packet and that every flow can always play on.

Rules settled by the models
---------------------------

The rules below complete the sections on the reorder window, the tracker and the descriptors. Where a rule is missing, the model's fault option in the last table shows what goes wrong.

The tracker keeps the extent of the base packet and advances it modulo K at every release. Packet s is stored in extent (e(base) + d) mod K, with d = (s − base) mod 256. The formula (s − s0) mod K, taken on 8-bit sequence numbers, jumps at the wrap unless K divides 256. With K = 3, sequence numbers 255 and 0 after it both give extent 0, so the second packet overwrites the first while both are in the window. Note that an extent is free again once the packet K extents back has played (three only for K = 3).

Sequence s is after the read-ahead point when 1 ≤ (s − ``ahead_seq``) mod 256 ≤ K. The header check, the commit and the overtaking rule below all use this compare. A packet more than K − 1 ahead of the base is dropped at its header and counted as late, like a packet behind the window.

When the read-ahead point of a flow reaches the sequence number of its open packet, the tracker drops that packet at once and counts it as late. Its remaining words are not written. Without this rule a frame that stays open (``eth_rx_valid`` low inside the frame) while the point moves 256 − K further passes the compare again and is committed into the extent and descriptor of a later packet.

The scheduler takes a descriptor as a hit only if the bitmap bit of s, as registered in the cycle of the read, is set and the descriptor's sequence field equals s. A suppressed read takes the written descriptor as a hit. The valid bit alone accepts the undefined content after power-up or BIST and the descriptor of a packet already released. The sequence field alone accepts a descriptor 256 sequence numbers old when every packet at that address since then was lost. The valid bit therefore only serves diagnosis.

The commit's check against ``ahead_seq``, the setting of the bitmap bit and the descriptor write request happen in the cycle of the last word. If the write followed the check by a register stage, a read-ahead in between would read the old descriptor of a packet that counts as committed, and the header of a copy in the next cycle would not be seen as a duplicate.

A commit and a read-ahead meet on one descriptor only with equal flow and sequence number. A commit is after the read-ahead point and inside the window, and the read is of the sequence number right after the point. Two different sequence numbers at one address would be at least ``REORDER_SLOTS`` ≥ K apart, which the window does not allow. The comparison of flow and sequence number in the cycle both are requested is therefore the whole forwarding rule, and the model finds no cycle in which the SRAM sees a read and a write of one address.

A bitmap bit is never set and cleared in one cycle, because a commit of s needs s − base < K ≤ ``REORDER_SLOTS``. No priority between the two is needed.

The read-ahead of a packet must be issued at least two cycles before the cycle that plays its first bit, because the descriptor is in the scheduler's copy only two cycles after the read. Reading during the basic frame before is not enough on its own, since the last cycle of that frame is one cycle before the match.

The header check must see a release of the same cycle, as the tracker section states. With K = ``REORDER_SLOTS`` the packet base + K shares the bitmap bit of the base, and without the bypass it is judged late although it is inside the new window.

What the models leave out
-------------------------

.. list-table::
   :header-rows: 1

   * - model
     - left out
   * - both
     - Flow enable and disable, register writes, the core reset and BIST. Counters. The container map and the bit stream, so a packet plays as one first bit and one last bit, and its presentation time is its slot in the sequence. Short packets with more than one packet start in a basic frame, because the scheduler reads at most one packet past the one playing. Scheduler arbitration between flows on the read port.
   * - ``fhb_messages.m``
     - Frames with a length field other than L, which the parser drops and which then look like lost packets. Words of a skipped frame and Ethernet padding, which change no state. Stale packets more than two behind the base. The timing of the bank and descriptor SRAMs, whose accesses are single steps here. A run with K = 4 for flow 0 (10 pool words) also found no error, with 4,608,000 states in 217 s, and is left out of ``make model`` for its time.
   * - ``fhb_pipeline.m``
     - A second flow, whose descriptor addresses and bitmap are separate. Payload words and the bank writes, which the message model covers. The length and error checks, reduced to a good or a bad last word. Basic-frame timing of playout, which is free apart from the lead of two cycles.

Counterexamples and bench cases
-------------------------------

Each fault option is a constant ``FAULT`` in the model, 0 by default, set for one run by ``make model-messages FAULT_messages=N`` or ``make model-pipeline FAULT_pipeline=N``. Options 1, 2, 3 and 6 of the message model and 2, 4 and 5 of the pipeline model follow the specification where it was silent or wrong before the rules above. The others each remove a rule that it already states. Every option fails, and each counterexample is a bench case.

.. list-table::
   :header-rows: 1

   * - model and option
     - counterexample
     - bench case
   * - messages 1
     - The ninth packet of flow 1, the first after the wrap, is written into extent 0 instead of 2, and extent 0 belongs to the base packet.
     - A flow with K = 3 receives reordered traffic across several wraps, with sequence numbers 255 and 0 held together, and every packet plays its own samples.
   * - messages 2
     - The first read-ahead after power-up takes an undefined descriptor as valid.
     - After power-up and after BIST, with the descriptor SRAMs at random content, an enabled flow whose packets are all lost plays zeros.
   * - messages 3
     - Packet 0 is committed and played, packets 1 to 7 are lost, and packet 8 at the same address plays from the old descriptor.
     - A flow loses every packet for more than 256 sequence numbers after a committed packet and plays zeros throughout.
   * - messages 4
     - A frame cut by a reset leaves its packet open, and the next header arrives in an open packet.
     - An Ethernet reset in mid-frame is followed by a good frame of another flow, and the cut packet is never committed.
   * - messages 5
     - A truncated frame is committed and plays words it never wrote.
     - A truncated packet followed by a good copy of the same sequence number plays the good copy.
   * - messages 6
     - A frame stays open while its flow's read-ahead passes it by 256 − K, and its commit lands outside the window.
     - A frame held open by ``eth_rx_valid`` at 0 until its read-ahead point has passed it is counted late and not committed, and the packets after it play their own samples.
   * - pipeline 1
     - The first packet is committed in the cycle that reads its descriptor, and the SRAM sees a read and a write of one address.
     - A commit in the cycle of the read-ahead of its own descriptor, with an assertion on both SRAM port pairs that no address is read and written in one cycle.
   * - pipeline 2
     - With the commit registered after its check, the header of a copy in the next cycle is accepted as a first copy, or a read-ahead in between misses a committed packet.
     - Commits placed in each of the three cycles around the read-ahead of their descriptor play exactly when they are no later than the read.
   * - pipeline 3
     - The header of base + 4 in the cycle of the release of the base is judged late.
     - With K = ``REORDER_SLOTS``, the header of base + K arrives in the cycle of the release of the base and the packet plays.
   * - pipeline 4
     - The first bit plays one cycle after the read-ahead, before the descriptor is back.
     - An assertion, active in every bench run, that every read-ahead is issued at least two cycles before the match that plays the first bit of its packet.
   * - pipeline 5
     - An open packet passed by the read-ahead stays open, and its commit sets a bitmap bit outside the window.
     - Covered by the bench case of messages 6.
