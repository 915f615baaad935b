Yorkton-ZSR models
==================

The format and the tile protocol are modelled in Python, and the two protocols
that can lose data or hang are model-checked in Murphi with Rumur. The Python
model is the reference for the testbench. The Murphi models check the hazard
rules of the sequencer and the reservation rule of the reorder buffer at the
smallest sizes at which requests collide.

Reference model
---------------

``model/zsr_format.py`` codes and decodes blocks, quadrants and tiles exactly
as the specification defines them, computes the interleave and splits a tile
into write and read bursts. ``model/zsr_protocol.py`` holds the save and the
reload queue with the rule by which one head passes the other, the hazard
rules H1 to H6 (with the three-save limit of the stream unit) and the slot
counters with their error bits. It has no clock. The caller reports each event
(accept, start, lane done, reads returned, B responses) and asks which rules
hold the head of either queue. ``st_cmd_ready`` is an input of the model
(``stream_ready``).

Where the specification leaves a choice open, the model takes these rules:

* A command that names a slot of ``SLOTS`` or above ends when it reaches the
  head of its queue and is in turn, without waiting for any hazard rule.
* An issue and a retire of one slot in the same cycle leave the count
  unchanged and set neither ``retire_zero`` nor ``issue_max``. They still set
  ``issue_held`` when the slot has a save pending or a reload held.
* A depth code of 17 to 23 or 25 to 31 also takes the word count of the raw
  escape, so the send order and ``n_q`` follow from raw sizes.
* A plane prediction leaves the 24-bit range (``prediction_leaves_range``) when
  the anchor plus the slopes read as signed 24-bit numbers gives a value below
  0 or above 2^24-1 at any corner of the block. The base format does not use
  this test. It marks the vector tiles that the raw escape of ECO 1 would code
  differently.

``model/make_vectors.py`` writes the testbench vectors into ``tb/vectors/``
with a fixed seed. The files and the tile set are described in
``tb/vectors/README.rst``.

``make -C model test`` runs the tests in ``model/test_model.py``. They cover
round trips of random, mixed and edge tiles, the block sizes of the
specification, every width-class limit and one beyond it, wrapping planes,
depth codes 17 to 23 and 25 to 31 read as raw, the interleave counts and the
even-share bound for every lane length from 2 to 32 (2,000 random sets and an
exhaustive sweep of small ones), bursts that never cross 512 bytes, and each
hazard and counter rule on small command sequences.

Slot protocol
-------------

``model/murphi/slots.m`` models the two command queues and the commands in
flight between the sequencer, one lane, the stream unit and memory. A run
accepts three commands, each a save or a reload naming one of two slots, one
of two tile-buffer entries and one of two addresses, and at most two are
queued at once. The rasterizer issues and retires fragments (at most two
issues a run), and one idle entry may be rendered with new contents.

Saves and reloads queue apart, each in arrival order. The head of a queue
starts when rules H1 to H5 allow it, its slot has drained (for a save), rule
H6 does not hold it, and it is in turn. A head is in turn when no earlier
command of the other op is queued, or when the earlier head of the other
queue is held by rule H6 alone and no earlier queued command of the other op
names the head's slot, entry or address. Rules H1 to H5 are checked against
every command in flight, so a command that started ahead of an earlier one
also holds it. Rule H6 is modelled by the limits below, counted over the
commands in flight.

A save passes through ``Reading`` (lanes read the entry), ``Packed`` (lane
done), ``Writing`` (first W beat sent) and ends when its B responses are back.
A reload passes through ``Started``, ``Header`` (header beat returned, lane
writes may begin), ``Returned`` (every read beat back) and ends when it has
landed and is released. Saves read, write and end in queue order, and reloads
return their payload and land in queue order. Header reads return in any
order, because each reload tile has its own ID.

Data are tile identities. Each entry and each address holds one value, and 0
marks a tile torn by a write in progress: an entry while a reload writes it,
and an address between a save's first W beat and its last B response. A save
that sees its entry change while it reads, and a reload that sees its address
change between header and payload, carry the torn value. Beside the real
contents the model keeps the contents that the commands would give if each
ran alone in queue order, updated at acceptance.

Checked properties:

* every save writes, and every reload lands, exactly the tile of the queue-order
  contents. For a reload this is the tile of the latest save to its address
  that ended before it started,
* a save reads only from a drained slot,
* no save reads an entry that an earlier reload has not landed in,
* no reload runs while an earlier save still reads its entry or has not ended
  at its address,
* no save runs while an earlier reload from its address still has reads
  outstanding,
* no command is in flight while an earlier queued command of the other op
  names its slot, entry or address,
* every reachable state can reach a state with every command ended (Rumur
  liveness), and no state other than the final one is stuck.

Every event is raised only by the unit that owns it, and each receiving rule
names the stage it expects, so an event in any other stage cannot fire.

Decisions of the model:

* One lane stands for four, because every rule waits for all four lanes.
* A lane holds at most two saves and two reloads between start and done. The
  stream unit holds at most two saves until their B responses and two reloads
  until their reads return. The design allows three reloads a lane, three
  saves and four reloads in the stream unit, but two already fill the model
  with its three commands.
* At these limits rule H6 holds a head only while two commands of its op are
  in flight, so the third command is that head and nothing can pass it. The
  target ``slots-narrow`` sets every limit to one, so that rule H6 holds a
  head while a command of the other op waits behind it, and the passing rule
  is reached. A probe invariant that no command ever passes another fails
  there after 19,574 states (``bench-10``).
* Lane writes of a reload are taken to begin when its header returns, which is
  the earliest that any payload can reach the lane.
* The rasterizer never issues to a slot with a save pending or a reload held,
  so ``issue_held`` is not exercised here.

Reorder buffer
--------------

``model/murphi/rob.m`` models the read side of the stream unit with four
entries, four reload tiles in flight (the stream unit's own limit) and tiles of
one to three payload beats. Tiles enter without bound, and the header beat of
each chooses its length. Each tile has a register for its header beat. The R
channel presents the next beat of any ID, and a presented beat stays on the
channel until it is taken, as AXI requires.

A beat of the oldest tile that is next in tile order goes to the beat register
towards the lanes at once. Any other beat is written into an entry. A tile that
is not the oldest when its payload reads are issued first reserves entries for
all its beats. The oldest tile issues without a reservation, and an in-order
beat of it waits on the channel while the beat register is full. A reservation
is released one entry for each beat of the tile that leaves.

Checked properties: no beat of a younger tile leaves while an older tile is in
the stream unit, a bypassing beat is the next beat of its tile, a beat never
finds its tile's reservation used up, entries in use or reserved never exceed
four, every reachable state can reach an empty stream unit, and no state is
stuck. ``RESERVE`` set to ``false``
drops the reservation rule, and ``make -C model rob-without-reservation`` then
fails with a deadlock. In the shortest trace the oldest tile A still waits for
its header beat, B (two beats) and C (three beats) issue their payload reads,
both beats of B and two of C fill the four entries, and the third beat of C
holds the R channel, so A's header can never arrive.

Left out
--------

* Cycle timing. Both models are event models. The one-cycle visibility of a
  count, the registered ``rs_ready``, the reorder-buffer pipeline registers and
  a save's ``cmd_done`` meeting a reload's release in one cycle are left to the
  testbench.
* Slot-range commands, AXI error responses and the counter limits, which the
  Python model and its tests cover.
* Lane link credits, burst splitting and resets.
* Full sizes. The slot model has three commands a run and the reorder buffer
  four entries, against eight places in each queue and 128 entries.
* The three-save limit of the stream unit in rule H6 and its fourth save
  place, which the model's limit of two saves stands in for.

Runs
----

``make -C model`` builds the verifiers with ``cc -O2 -mcx16 -pthread`` and
runs them with two threads. Outputs go to ``build/model``. The figures below
come from ``mutants-9``, on the models of ``dcabc31`` with Rumur 2025.02.02,
run with one thread (``RUMURFLAGS="--threads 1 --deadlock-detection stuck"``)
beside other jobs on the project machine.

====================================  ============================  ===========  ========  ==================
run                                   make target                   states       run time  result
====================================  ============================  ===========  ========  ==================
slot protocol                         ``slots``                     1,195,128    63 s      no error
slot protocol, one command a limit    ``slots-narrow``              744,488      34 s      no error
reorder buffer                        ``rob``                       446,964      9 s       no error
slot protocol without H3              ``slots-without-h3``          1,322,760    43 s      no error
slot protocol without H1              ``slots-without-h1``          179,503      2 s       save data error
slot protocol without H2              ``slots-without-h2``          466,166      6 s       reload data error
slot protocol without H4              ``slots-without-h4``          176,388      2 s       reload data error
slot protocol without H5              ``slots-without-h5``          301,150      4 s       save data error
reorder buffer without reservation    ``rob-without-reservation``   62,641       1 s       deadlock
====================================  ============================  ===========  ========  ==================

A failing run stops at its first error, so with two threads its state count
varies with the order in which the threads explore. Compiling a verifier adds
about 4 s. ``make -C model`` runs ``slots``, ``slots-narrow`` and ``rob``.

The broken configurations are expected to fail, except the one without H3. A
first slot model with four commands a run reached 16,691,232 states in 18
minutes and was cut to three commands. The model with the queues apart was
also tried with four commands and stopped after 113 s at 4.9 million states
with a million still queued (``bench-10``).

Rule H3 is never needed in the model, because a stream unit writes saves in
order on ID 0 and no reload can start between two saves to one address while
either is in flight (H4). It is kept as specified, and no testbench case can
show it failing.

Testbench cases
---------------

Each counterexample becomes a directed case of the top-level testbench. Entry
and address names follow the traces. The bench checks each tile against the
reference model.

====  ==================================================  ====================================================
case  sequence                                            expected
====  ==================================================  ====================================================
M1    reload X into entry 0, then save entry 0 to Y at    the save waits until every lane has landed the
      once (without H1 the save stores the old tile)      reload, and Y holds the tile of X
M2    reload X into entry 0, then save entry 1 to X,      the save waits until every read beat of the
      with slow R responses and fast B responses          reload is back, and entry 0 holds the old tile
                                                          of X
M3    save entry 0 to X, then reload X into entry 1,      the reload waits for the save's last B response,
      with B responses held back                          and entry 1 holds the tile of entry 0
M4    save entry 0 to X, then reload Y into entry 0,      the reload waits until every lane has read the
      with tile-buffer read data delayed                  entry, and X holds the old tile of entry 0
M5    four reloads A, B, C and D on IDs 0 to 3. The       no hang. The payload reads of B, C and D issue only
      slave holds A and returns all of B (raw, 128        once the entries they need are reserved, and the
      beats) and then C                                   reserved count in ``STREAM_STATUS`` never exceeds
                                                          128
====  ==================================================  ====================================================
