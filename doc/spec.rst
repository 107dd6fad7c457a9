Lantaura-SOE specification
==========================

Lantaura-SOE is one of the sixteen set-operation engines of the search filter
accelerator. It takes two streams of Roaring containers sorted by key, pairs
them by key, computes AND, OR or ANDNOT on each pair in one of six lanes, and
returns the result containers in key order with their type and cardinality.
It is built in ASAP7 at 850 MHz as a top level (``soe_top``) and one lane
partition (``soe_lane``) that is hardened once and placed six times.

The ports, registers and the outcome of colliding requests are given in
:doc:`interface`. This document covers the data formats, the operation, the
micro-architecture, clocks and resets, and the floorplan.

Data
----

A document ID of 32 bits splits into a 16-bit key (high half) and a 16-bit
value. Each key owns one container, which travels as 256-bit beats. A full
container is 8 KB, which is 256 beats.

.. list-table:: Container types
   :header-rows: 1

   * - Type
     - Code
     - Beat contents
     - Element count
   * - array
     - 0
     - 16 sorted values, element i in bits 16i+15:16i
     - values, 0 to 4,096
   * - bitmap
     - 1
     - bit j of beat n is value 256n + j
     - must be 0; always 256 beats
   * - run
     - 2
     - 8 runs, run i in bits 32i+31:32i, start in the low half and
       length minus one in the high half
     - runs, 0 to 2,048

A run (s, m) holds the values s to s + m, so (0, 65535) is the full range and
(n, 0) is the single value n. This is the encoding of the Roaring format, for
operand and result runs alike. A run with s + m above 65,535 is cut at 65,535.

An array of n values takes max(1, ceil(n / 16)) beats, and a run list of n
runs takes max(1, ceil(n / 8)) beats. Every container carries at least one
beat, so an empty one sends a single padded beat. The beat with ``last`` set
is the only delimiter of a container on the data channel. Padding slots of an
operand's last beat are ignored. Padding slots of a result's last beat are
zero.

Within a container, array values must be strictly increasing and runs must be
sorted and disjoint. The engine does not check this, and the result of a
container that breaks it is not defined, but it is still well formed and every
beat is consumed.

Operand descriptors
~~~~~~~~~~~~~~~~~~~

Every container is announced on its stream's descriptor channel by a 32-bit
descriptor. A query opens on both streams with an open marker and closes with
a close marker.

.. list-table:: Container descriptor (bit 31 = 0)
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - 0
   * - 30:29
     - type (0 array, 1 bitmap, 2 run, 3 reserved)
   * - 28:16
     - element count
   * - 15:0
     - key

.. list-table:: Marker descriptor (bit 31 = 1)
   :header-rows: 1

   * - Bits
     - Field
   * - 31
     - 1
   * - 30
     - 0 open, 1 close
   * - 29:28
     - operation (0 AND, 1 OR, 2 ANDNOT, 3 reserved); open marker only
   * - 27:8
     - zero
   * - 7:0
     - query tag; open marker only

Fields marked as open-marker-only are ignored in a close marker.

Result descriptor and completion record
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each returned container is announced on the result descriptor channel by a
64-bit descriptor, and one completion record is written for each query after
its last result.

.. list-table:: Result descriptor
   :header-rows: 1

   * - Bits
     - Field
   * - 15:0
     - key
   * - 17:16
     - type (0 array, 1 bitmap, 2 run)
   * - 19:18
     - zero
   * - 36:20
     - cardinality, 1 to 65,536
   * - 39:37
     - zero
   * - 48:40
     - beats, 1 to 256
   * - 55:49
     - zero
   * - 63:56
     - query tag

.. list-table:: Completion record
   :header-rows: 1

   * - Bits
     - Field
   * - 7:0
     - query tag
   * - 11:8
     - error flags (below)
   * - 13:12
     - zero
   * - 30:14
     - containers returned in this query
   * - 63:31
     - total cardinality of those containers

.. list-table:: Error flags
   :header-rows: 1

   * - Bit
     - Name
     - Set when
   * - 8
     - key order
     - a container's key is not above the previous container's key on the same
       stream within the query
   * - 9
     - count
     - a container's beats disagree with its count
   * - 10
     - tag
     - the two open markers differ in tag or operation
   * - 11
     - descriptor
     - a descriptor has a reserved type or operation, a count out of range
       (array over 4,096, run over 2,048, bitmap not 0), or a marker or
       container out of place

Operation
---------

Query framing
~~~~~~~~~~~~~

Between queries the dispatcher waits for an open marker at the head of both
descriptor streams. It then takes the operation and tag from stream A, sets
the tag flag if stream B's marker differs in either, and opens the query.
A container or close descriptor that arrives between queries is discarded
with its beats, and sets the descriptor flag of the next query. A reserved
operation in either open marker sets the descriptor flag, and the query then
runs as AND when the reserved operation is A's. A count fault of a container
discarded between queries sets the count flag of the next query.

Inside a query the dispatcher treats each stream's head as a key (a
container) or as the end of the stream. A close marker is an end, and so is an
open marker, which then also sets the descriptor flag and is left in place
for the next query. When both heads are ends, the close markers are removed
and the dispatcher queues the completion record.

Pairing
~~~~~~~

The key pairing loop compares the keys at the two heads in one cycle:

* equal keys are paired and both heads move on;
* the smaller key, or a key facing an end, is unpaired, and only its head
  moves on.

An unpaired container is dropped or passed as the operation requires.

.. list-table:: Unpaired containers
   :header-rows: 1

   * - Operation
     - A alone
     - B alone
   * - AND
     - dropped
     - dropped
   * - OR
     - passed
     - passed
   * - ANDNOT
     - passed
     - dropped

A dropped container's beats are read from its stream and discarded at one
beat a cycle. A pair or a passed container is a job for a lane. A pair starts
only when the first beats of both containers are at the heads of their data
FIFOs, and its A and B beats are then sent together, one of each a cycle,
until each side has sent its last beat. The next job starts after both sides
of the current one have finished, with no idle cycle between two jobs whose
beats are waiting.

Lane choice
~~~~~~~~~~~

Lanes are numbered 0 to 5, with lanes 0, 1 and 2 in rows 0, 1 and 2 of the
left column and lanes 3, 4 and 5 in the right column. A lane takes one job at
a time and is free from the end of its last result until its next job. A job
goes to the first free lane (with its bit set in the lane enable register)
after the lane that took the previous job, in the order 0 to 5 and round
again. With no lane free the job waits. After a reset the search starts at
lane 0.

Results
~~~~~~~

For a pair the result set is A AND B, A OR B or A ANDNOT B (the values of A
that are not in B). Its type follows from its cardinality c:

* c = 0: no result is returned for this key;
* both operands are runs, the operation is AND, and the result's r maximal
  runs take fewer bytes than the other form (4r < 2c for c up to 4,096, or
  4r < 8,192 above it): run;
* c up to 4,096: array;
* otherwise: bitmap.

A passed container is returned in its own type with the same values. A passed
run list keeps its runs as they came, so touching runs are not merged. Its
cardinality is computed by the lane, a passed run that reaches past 65,535 is
returned cut at 65,535, and a passed empty container is not returned.

A job whose container breaks the count rule or has a bad descriptor returns
no result, and its key is missing from the output. In a pass job the type and
count of the other side are not defined, and the lane reads only the side that
the job names. The flags say so in the
completion record.

Results leave in the order of their keys' jobs, which is key order for a
well-formed query. The completion record follows the query's last result.
Its counts cover the containers returned, so a query whose results are all
empty still has its record, with zero containers.

Restart after a core reset
~~~~~~~~~~~~~~~~~~~~~~~~~~

After rst_n is released, each ingress accepts descriptors and discards them
until it sees an open marker, and it holds its data channel's ready low until
that marker has been accepted. Descriptors discarded there set no flag. So no beat is discarded while ingress waits,
and the first beat accepted after a reset belongs to the first container of
the new query. The sources must withdraw every beat and descriptor that they
offered before the reset, and restart at a query's open marker.

Micro-architecture
------------------

Top
~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - ingress (two)
     - ``soe_ingress``
     - pin register slices, count check, descriptor FIFO and data FIFO
   * - key dispatcher
     - ``soe_dispatcher``
     - query framing, pairing loop, drop or pass, lane choice, job commands
   * - operand distribution
     - ``soe_distribution``
     - left and right column head registers of the forward chain
   * - result collector
     - ``soe_collector``
     - lane order FIFO, completion token FIFO, credits, result FIFO,
       result descriptor, completion record, output register slices
   * - register port
     - ``soe_reg_port``
     - reg_clk side, request and acknowledge crossing, register bank, counters

Every stream port ends in a flip-flop at the pins, ready outputs included.
The ingress checks each container's beats against its count. The expected
number is max(1, ceil(count / 16)) for an array, max(1, ceil(count / 8)) for
runs, 256 for a bitmap and for a reserved type, computed from the count as
given even where a count out of range makes it more than 256. Beats past the
expected number, up to ``last``, are discarded, and a ``last`` before it ends
the container early. A lane stores at most 256 beats of a container, and a
job with more is bad anyway. Either way the container's job is marked bad, so
that the lane returns no result for it. The count flag is set only where the
beats disagree with the count. A count out of range whose beats agree with it
sets the descriptor flag alone, and its job is bad.

The pairing loop compares two 16-bit keys held in flip-flops at the heads of
the descriptor FIFOs, pops one or both, and loads the next heads in the same
cycle. Nothing else is in that loop. The lane is chosen in the pairing cycle
from a registered free-lane vector.

Lane status reaches the top as toggles rather than levels. The dispatcher
keeps a toggle for each lane that it flips when it sends the lane a job, and a
lane is free when the lane's done toggle equals it. The collector keeps a
toggle for each lane that it flips when it has sent the last credit for a
result, and a result is waiting when the lane's ready toggle differs from it.
A status bit that is a few cycles old can then only make a lane look busy, or
a result look not yet ready, never the other way round.

Forward and return chains
~~~~~~~~~~~~~~~~~~~~~~~~~

The lanes stand in two columns of three above a band of top logic along the
south edge. Each lane registers the forward chain at its south edge, uses it,
and drives the same register out at its north edge, so that a command and its
beats climb one lane per cycle. The forward chain of a column carries:

.. list-table:: Forward chain (``fwd_``)
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - lane
     - 3
     - the target lane of the command and beats, as lane_id
   * - cmd_valid, cmd
     - 1 + 58
     - a job command (below), sent with the job's first beats
   * - a_valid, a_last, a_error
     - 3
     - an A beat, the container's last beat, and its bad flag (on the last
       beat)
   * - b_valid, b_last, b_error
     - 3
     - the same for B
   * - credit_valid, credit_lane, credit_release
     - 5
     - one credit for a result beat of a lane, or the release of an empty
       result
   * - a_data, b_data
     - 2 x 256
     - the beats

.. list-table:: Job command
   :header-rows: 1

   * - Field
     - Bits
   * - job (0 pair, 1 pass A, 2 pass B)
     - 2
   * - operation
     - 2
   * - A type, A count
     - 2 + 13
   * - B type, B count
     - 2 + 13
   * - key
     - 16
   * - query tag
     - 8

Lane_id is {column, row}: bit 2 is the column and bits 1:0 the row, 0 at the
band. A lane acts only on commands, beats and credits whose lane field equals
its lane_id. The lane writes its A and B beats at consecutive addresses from 0
as they arrive.

Results and lane status descend the same way on the return chain. It carries
one beat a cycle (valid, first, last, the 64-bit result descriptor with the
first beat, and the data) and one status slot for each row of the column:

.. list-table:: Lane status slot
   :header-rows: 1

   * - Field
     - Bits
     - Meaning
   * - write_toggle
     - 1
     - flips when the lane writes the first operand beat of a job
   * - done_toggle
     - 1
     - flips when the last beat of the lane's result leaves its return
       register, or when an empty result is released
   * - ready_toggle
     - 1
     - flips when the lane holds a result ready to drain
   * - beats
     - 9
     - the result's beats, valid from the ready flip; 0 for an empty result

The return chain is paced by credits. The collector sends one credit for each
beat that it wants, on the forward chain of the lane's column. A lane in row
r holds each credit back for 2 x (2 - r) cycles, reads its result buffer, and
puts the beat into its return register, from which it descends. Every beat
then reaches the collector's return register exactly RETURN_LATENCY (8) edges
after its credit entered the column head register, whatever the row:

.. list-table:: Credit round trip, lane in row r
   :header-rows: 1

   * - Edge
     - Event
   * - e
     - credit loaded into the column head register
   * - e + 1 + r
     - credit captured by the lane's forward register
   * - e + 5 - r
     - credit leaves the lane's delay line; result buffer address applied
   * - e + 6 - r
     - result buffer read
   * - e + 7 - r
     - beat loaded into the lane's return register
   * - e + 7
     - beat in row 0's return register
   * - e + 8
     - beat in the collector's return register

So the collector can credit the next lane in the cycle after the last credit
of the previous one, beats arrive in credit order, and two beats never meet in
one return register. The collector takes the valid, first and last bits of
each arriving beat from its own delay line of credits, and an assertion checks
that the lane's bits agree, so that the lanes' late valid bits drive no wide
select. For an empty result (beats = 0) the collector sends one
credit with release set, which frees the result and returns no beat. The
collector's result FIFO has room for the beats of every credit in flight plus
the output slice, so the result stream keeps one beat a cycle under
back-pressure.

Valid, command and status bits of the chains run on ungated clocks, and every
clock-gate enable includes the local reset. Only the wide data registers are
gated, so that a lane's status always reaches the top and synchronous reset
reaches every control flip-flop.

Lane
~~~~

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Job
   * - chain
     - ``soe_lane_chain``
     - forward and return registers, lane select, credit delay, status slots,
       reset pipeline
   * - buffers (three)
     - ``soe_lane_buffer``
     - A, B and R, each two ``soe_sram_256x128`` side by side as 256 words of
       256 bits
   * - bitmap and run unit
     - ``soe_bitmap_unit``
     - 256-bit AND, OR and ANDNOT per cycle, run-to-mask expansion,
       population count and run count of the result words
   * - array merge unit
     - ``soe_array_merge``
     - galloping search, MERGE_WINDOW by MERGE_WINDOW compare window with
       match compaction, MERGE_WINDOW array values against one bitmap word
   * - type converter
     - ``soe_type_convert``
     - array to bitmap words (expansion), bitmap to array and bitmap to runs,
       32 values or 16 runs a step
   * - lane control
     - ``soe_lane_ctrl``
     - phase sequencing, buffer port steering, result descriptor, status

A job runs in up to four phases: load, compute, convert and drain. The
buffers are single-port, so load and compute follow one another, but a
conversion and the drain of its result overlap (below). The method depends
on the types and the operation. A run list is written to its buffer with
every run cut at 65,535, so a passed run list drains as a result must leave.

.. list-table:: Lane methods
   :header-rows: 1

   * - Job
     - Compute
     - Result in
   * - bitmap op bitmap
     - during load: each A and B beat pair is combined as it arrives and
       written to R, with its population count
     - R, or A and B after conversion
   * - array AND array, array ANDNOT array
     - merge: window compare of A and B, matches (or A's values without a
       match) compacted into R
     - R
   * - array AND bitmap, array ANDNOT bitmap, bitmap AND array
     - probe: the array's values tested against the bitmap word that holds
       them, MERGE_WINDOW values a cycle
     - R
   * - every other pair
     - word stream: for each word index that either operand meets, the A
       and B words (a bitmap word, an expanded run word, or an expanded
       array word) are combined and written to R with the population and
       run counts
     - R, or A and B after conversion
   * - pass
     - during load: population count (bitmap) or run lengths (runs)
     - A or B

In a word that it meets, a side takes one step for a bitmap word,
max(1, ceil(p / 16)) steps for an array word of p values and
max(1, ceil(u / 8)) for a run word that u runs touch, where a run touches
a word that it starts in or goes on into. A side that does not meet the
word takes none, and the word takes the larger of the two sides' steps. A
word whose values span two beats takes one step if they fit in the sixteen
field slots.

The word stream skips the words that no operand meets. A bitmap operand
meets every word, an array meets the words that hold its values, and a run
list meets every word from a run's start to its end. When neither side meets
a word w, the stream still writes w as zero in one step, and then goes
straight to the lowest word above w that either side meets, or to word 255
when none is left (word 255 is always written, and its write ends the
stream). So a gap of empty words costs one cycle, and the run count never
carries a run across a gap, because the word below the gap's end is zero.
The word index only increases, and values or runs below it are ignored, as
for a container that breaks the ordering rule. The words of a gap after its
first are not written, and the lane keeps a map of the R words that the job
has written (cleared at the first operand write, set by every write of R,
from the word stream, a bitmap pair or the merge). Every read of R for the
drain or the converter sees an unwritten word as zero.

An AND needs both sides in a word, and an ANDNOT needs side A, so a needed
side that does not meet a word makes that result word zero. When a needed
side that is not a bitmap offers no field in the first step of word w, and
the next word that its head and next beat give lies above w + 1, the stream
writes w as zero and goes straight to that word (to the larger of the two
where both sides qualify, or to word 255 when the side has no word left).
A value or run lies below the new word when it ends below it. The other
side ignores its fields below the new word, and pops each beat whose last
field lies below it, one a step, while the new word's first steps are taken
(where both sides qualify, each pops its own). A run that starts below the
new word and reaches into it stays, and is cut at bit 0 of the new word. A
bitmap side has no beats to pop and is read at the new word. A side whose
next beat has not arrived yet, or whose head and next beat both lie below w
while it pops, gives w + 1 as its next word, so the stream does not jump. A
side has no word left only when its last beat is its head and lies below w.
For example, in
run AND run with A's runs in words 0 to 119 (and a long run from word 128)
and B's runs in words 128 to 247, the stream writes word 0, goes to word
128, and takes there a step of its own and the 254 pops of A's other beats
below it.

After a bitmap result of the word stream or of a bitmap pair, the lane knows
the cardinality and the number of runs, and chooses the result type as the
Results section says. A bitmap result is drained from R. If the type is
array or run, the type converter reads R from the first word with a value
and writes result beat
k into A when k is even and into B when k is odd, at address k / 2. Both
operands are spent by then. The lane knows the result's beats before the
conversion starts (ceil(c / 16) for an array, ceil(r / 8) for r runs), so
it can publish the result while the converter is still running, and the
drain reads each beat from A or B behind the converter.

The drain must never read a beat that the converter has not yet written.
The converter produces at most one beat a cycle and the drain reads at most
one, in order, so if the last beat is written in time every earlier one is
too. The converter reads R from the first word that holds a value up to the
last one. The words below the first are zero, so no run goes on into it. A word that holds p values takes max(1, ceil(p / 32)) steps, and in
a conversion to runs a word that u runs touch takes max(1, ceil(u / 16)).
A word's steps take its values lowest first, 32 (or 16 runs) at a time,
and the last step takes the rest. A step passes its values (runs as start
and length) to the packer, which writes one beat a cycle, so a step that
fills two beats is followed by a free cycle in which the packer writes the
second. A run touches a word's step count when it starts in it or goes on
into it, but fills the packer only in the word where it ends. Whether a run
that reaches bit 255 ends there is known from bit 0 of the next word, which
the converter reads before it steps the word, and the lane counts that word
once it has the next one too. The type is decided only after the last
word, so the lane follows both fills at once (values, and the start and
length of runs that end) and adds up, for each, the cycles above one of
every word (steps and free cycles), and notes the first and the last word
with a value.
For example, words of 17 values take one step each, and a free cycle
follows one word in sixteen, so 240 such words take 255 cycles, and with 16
words of one value after them 271
cycles. Words of 32 values get a free cycle after every word, and words of
33 values take three cycles. The converter's cycles are then at most
B = last word - first word + 1 + the cycles above one, and its last beat is
written at most F = 8 cycles after that (its pipeline, the closing of a run
that ends the result, and the zero padding of the last beat), or one cycle
later when that beat waits in a holding register. The credit for
beat j applies its buffer address no sooner than seven cycles after the
ready flip (the status slot's descent of r + 1, the collector's register and
the credit's climb and delay line). The lane therefore publishes a converted
result of N beats PUBLISH_ALLOWANCE = 8 cycles plus B - N after the
conversion starts, or 8 cycles after if B is below N. The allowance keeps
five cycles above the smallest value that the lane's unit test accepts
(3), where an assertion checks every drain read of a converted beat.

In a cycle where the drain reads the buffer that the converter writes, the
converter's beat waits one cycle in a holding register and is written in
the next cycle. The drain was then reading an earlier beat of the same
parity, two or more below the held one, so it never wants the held beat at
once. Its next read is of the other buffer or none, and the converter's next
beat goes to the other buffer too, so the held beat is always written at
once and one holding register is enough, with or without result stalls. An
empty result is released without a conversion.

Results of the merge, the probe and passes are drained as before, after
their compute. Their cardinality, and hence the descriptor that travels
with the first beat, is known only at the end.

A lane's job takes its turnaround plus about 12 cycles before the next
job's first write (the done toggle's descent, pairing and the forward
chain), so the pair interval of 256 holds for full pairs only while
turnarounds stay below about 1,520 cycles.

A lane's buffers hold one job, so a lane is free again only when its result
has been drained. Six lanes at 1,100 cycles a job still take a pair every 184
cycles, well under the 256 cycles that the input streams need for a pair of
full containers.

The merge window is MERGE_WINDOW values of each side, which is one beat at
16. At each step all MERGE_WINDOW x MERGE_WINDOW pairs are compared, matching
values are compacted and appended to the result, and the side whose window
ends lower moves on (both move on when they end equal). Galloping skips
beats of one side whose last value lies below the other side's window.

Throughput and latency
----------------------

.. list-table::
   :header-rows: 1

   * - Figure (bench FIGURE line)
     - Target
     - Definition
   * - pair_interval_cycles
     - at most 256
     - Steady-state cycles per pair of full containers at the result port:
       the cycles between the last result beats of pair 12 and pair N, over
       N minus 12, with N at least 60. Taken for each type-pair stretch of
       the workload and reported as the worst. A stretch holds one type pair
       and operation, containers drawn from pools of two a stream (pair k,
       counted from 0, takes A[k mod 2] and B[(k div 2) mod 2]), and a
       result for every pair.
   * - lane_turnaround_cycles
     - at most 1,100
     - The most cycles from a lane's first operand write to its last result
       beat leaving the lane, for a full pair of any types, with the result
       stream never stalled.
   * - descriptor_latency_cycles
     - at most 8
     - The most cycles from a descriptor's acceptance at the pins to the
       first operand write in the lane that it was paired to, with no
       contention, for each of the six lanes.

The bench measures the pair interval at the result port. The other two
figures are measured by the engine itself and read through the register
port (DESC_LATENCY and TURNAROUND in :doc:`interface`). The top sees each
lane's write and done toggles a fixed r + 1 cycles after the lane flips them,
so the turnaround is the difference of the two arrival times, and the
descriptor latency is the arrival of the write toggle less r + 1, less the
cycle in which the later of the job's descriptors was accepted at the pins.
The bench clears both registers, runs traffic without contention or without
result stalls, and prints what it reads.

The input streams deliver one beat a cycle, so a pair of full containers
takes 256 cycles to arrive and sets the pair interval. The dispatcher and the
collector must add no cycle between jobs or containers for the interval to
stay at 256.

Lane turnaround
~~~~~~~~~~~~~~~

A pair of full containers takes 256 cycles to load, because each
single-port buffer takes one operand beat a cycle and a full container has
256 beats. A result leaves at one beat a cycle once the lane has published
it, and its descriptor, which carries the cardinality, goes ahead of the
first beat, so a full result adds up to 256 cycles of drain after the
cardinality is known. The forward chain into the buffers, the pipeline of
the compute and the return chain out of the lane add a fixed number of
cycles. Measured as the turnaround less the model's load, compute, convert
and drain counts, it is 14 for a bitmap pair, 15 for a converted one, 20
for the probe, 20 to 21 for the word stream and 17 for the merge in the
lane's unit test, and 23 for the merge in the bench (array ANDNOT array
with nothing removed, 1,046 cycles). Taking the largest, a pair turns
around in

   T = 256 + C + X + 23

cycles, where C is the compute after the load and X the convert and drain
cycles. For a result drained from R, X is its beat count N, at most 256. A pass
counts during its load, so C = 0 and it turns around within 535 cycles.
For a converted result the lane publishes 8 + max(0, B - N) cycles after
the conversion starts, where B is the converter's cycle count (Lane
section), so X is at most 8 + max(B, N). To meet 1,100 cycles with a full
result, C and the part of a conversion that the drain does not hide must
stay within 1,100 - 256 - 256 - 23 = 565 cycles. A merge, or a word stream
whose operands lie in words of their own, reads 512 beats one a cycle, and
then has 53 cycles left.

The bounds below follow from the schedule's rules and hold for any data:

* A bitmap pair computes during the load, so C = 0.
* The merge takes one beat of either side a cycle, so C is at most 512.
* The probe tests a beat against each bitmap word that its values fall in,
  one word a cycle. A beat's last word is at or below the next beat's first,
  so the words that the beats span beyond their first add up to at most
  255, and C is at most 256 + 255 = 511.
* The word stream takes at most 256 word indices (the words met, and the
  first word of each gap or jump), and a word takes the larger of the two
  sides' steps. That is at most one step plus each side's steps above one,
  and plus the beats that a side pops after a jump. An array word of p
  values takes at most 1 + (p - 1) / 16 steps, so each step above a word's
  first takes 16 values of the side that are not taken again, and a popped
  beat holds values that no step takes. A side's steps above one and its
  pops therefore add up to at most its 256 beats. A run word that u runs
  touch takes at most 1 + (u - 1) / 8 steps. A run is counted again in each
  word that it goes on into, but at most one run goes on into a given word,
  because runs do not overlap, so the runs touching the words add up to at
  most the number of runs plus the words met. The steps above one then come
  to at most 2,048 / 8 = 256 for a full run list, and again the pops add
  only beats that no step takes. A bitmap side takes one step a word and
  never pops. So C is at most 256 + 256 + 256 = 768 for every operation.
* The converter takes at most 1 + p / 16 cycles for a word of p values (a
  step of 32 values takes two cycles at most, and a last step of 16 or fewer
  one), and one for a word with no value between the first and the last. A
  result of c values therefore takes at most 256 + c / 16 cycles. In a
  conversion to runs, every run that touches a word ends in it except the
  one that goes on into the next word, and the packer takes the start and
  length of each run that ends, two fields of its 16 a cycle. A step in
  which k runs end takes at most 1 + k / 8 cycles, and a step after a
  word's first takes 16 runs, of which at least 15 end. A word in which e
  runs end therefore takes at most 1 + e / 8 + e / 120 cycles, and a result
  of r runs at most 256 + r / 8 + r / 120. B is at most 512 for an array
  result and 529 for a run result, which has at most 2,047 runs.

.. list-table:: Lane turnaround bounds and worst data, in cycles
   :header-rows: 1

   * - Method and result
     - C
     - X
     - Bound
     - Worst data known
     - Estimate
     - Measured
   * - bitmap pair, bitmap result
     - 0
     - 256
     - 535
     - two full bitmaps, AND
     - 532
     - 526
   * - bitmap pair, array result
     - 0
     - 520
     - 799
     - A ANDNOT B, A with 33 values at a pitch of 7 from bit 0 of each
       even word, B with values 16 to 2,063 and bit 200 of each of words
       8 to 127
     - 786
     - 781
   * - merge, array result
     - 512
     - 256
     - 1,047
     - array ANDNOT array, A the even values 0 to 8,190, B the odd ones
       (nothing removed)
     - 1,043
     - 1,040; 1,046 in the bench
   * - probe, array result
     - 511
     - 256
     - 1,046
     - array AND bitmap, 16 values from bit 248 of every word, so that
       every beat spans two words, against a full bitmap
     - 1,043
     - 1,043
   * - word stream OR, bitmap result
     - 768
     - 256
     - 1,303
     - run OR run, A in words 0 to 127 and B in 128 to 255, each word
       with 15 single-value runs, a run of two values over its end and
       the run from the word below (17 runs touch each word)
     - 1,298
     - 1,298
   * - word stream OR, array result
     - 768
     - 520
     - 1,567
     - run OR run, 33 single-value runs at a pitch of 2 in each of 62 odd
       words a side (A 1 to 123, B 125 to 247) and one in each of the
       last four odd words
     - 1,539
     - 1,540
   * - word stream AND or ANDNOT, bitmap result
     - 768
     - 256
     - 1,303
     - run ANDNOT array, A with the runs of the OR row above in words 0
       to 126 and a last run from bit 255 of word 126 to 65,535, B with
       241 values in each of words 128 to 143 and 240 in word 144
     - 1,296
     - 1,296
   * - word stream AND or ANDNOT, array result
     - 768
     - 520
     - 1,567
     - array ANDNOT run, A with 33 values from bit 0 of each odd word 1
       to 247 and one at bit 0 of each of words 249, 251, 253 and 255, B
       with 2,047 single-value runs at a pitch of 2, 121 in each even word
       0 to 30 except 122 in word 14 and 119 in word 28, and 112 in word 32
     - 1,543
     - 1,547
   * - word stream, run AND run, run result
     - 768
     - 537
     - 1,584
     - A with 17 runs of 14 values at a pitch of 15 in each even word 0
       to 240, B with one run over values 0 to 30,720 and 17 runs of
       three values at a pitch of 4 in each of words 128 to 248
     - 1,365
     - 1,366

The estimates come from the reference model's schedule estimate, which
follows the same rules and adds 20 fixed cycles, and the measured figures
from the lane's unit test on the RTL of this revision. The worst data are
the search's (``python3 model/schedule_search.py --schedule release --seed
1``), except in four rows of the word stream, where data built by hand in
the turnaround review (design review) cost more, and in the merge row. The
model's merge has no gallop, so the search's merge data (1,044 cycles by
the model) measure 840 in the RTL, and the row gives the interleaved pair,
which no gallop shortens. The search builds full or nearly full operands
from families of words (1, 16, 17, 32, 33, 48, 49, 128, 225, 241 or 256
values a word, 1 to 33 runs a word, runs crossing words and long runs,
clustered or spread, offsets that split words across beats), places them in
all words, one half, alternate words or dense words next to single-value
words, pairs them with B equal to A, shifted, a subset, or in words of its
own, adds 200 random pairs for each type pair, and then climbs from the
three best of each row. It finds worst data, not a proven maximum, and the
review's data show that it misses runs that cross every word end. The lane's
unit test runs the worst data of every row, and the search's pair of every
row too, and fails a job whose turnaround is above its row's bound. The
bench's worst-case run carries the same pairs for every row whose bound is
above 1,000 cycles, and its largest turnaround is the bench's
lane_turnaround_cycles.

Every row of the word stream is over 1,100 cycles, and the worst three are
also over the 1,520 cycles below which six lanes keep up with a pair every
256 cycles (Lane section). Both the word stream and the converter round up
at every word: a side pays nearly two steps for every 16 values of words
that hold a little over 16 values or 8 runs, an OR takes the sides' words
one after the other where they lie in words of their own, and the converter
pays three cycles for a word of 33 values. The turnaround goal is open in
the project's pending list, with the bound and the largest turnaround
measured. The pair interval is open there too for a stretch of such pairs,
since its jobs take longer than 1,520 cycles.

Schedules without rounding at every word
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The model also estimates two other schedules, so that a change can be
judged on the search's data before it is built:

* carry: a step takes, on each side, the head beat's fields in word w and
  in w + 1, with a second expansion, and holds the partly built word w + 1
  aside, so a beat that ends in w + 1 is taken whole. A side whose fields of
  w are in goes on taking beats that lie wholly in w + 1 while the other
  side is still busy. The converter packs across words, so it takes the
  larger of the words it reads and the beats it writes, and a conversion
  whose result type is known before the compute (an AND or ANDNOT with an
  array on side A, and every OR whose sides' cardinalities add up to at most
  4,096, since an OR never gives runs) runs during it.
* read-ahead bound: a lower bound for any schedule that computes after the
  load and writes each result word once and in word order. Each side reads
  its beats in order, one a cycle, as far ahead of the written word as it
  needs, and a word is written one cycle after the previous one, once both
  sides' beats for it are read. A schedule that combines beats as they
  arrive, as the bitmap pair does, is not bounded by it.

.. list-table:: Worst data known for each schedule, model estimates in cycles
   :header-rows: 1

   * - Method and result
     - Release
     - Carry
     - Read-ahead bound
   * - bitmap pair, bitmap result
     - 532
     - 532
     - 532
   * - bitmap pair, array result
     - 786
     - 540
     - 532
   * - merge, array result
     - 1,044
     - 1,044
     - 1,044
   * - probe, array result
     - 1,043
     - 1,043
     - 1,043
   * - word stream OR, bitmap result
     - 1,298
     - 1,251
     - 1,028
   * - word stream OR, array result
     - 1,539
     - 1,243
     - 1,028
   * - word stream AND or ANDNOT, bitmap result
     - 1,296
     - 1,163
     - 1,028
   * - word stream AND or ANDNOT, array result
     - 1,544
     - 1,245
     - 1,028
   * - word stream, run AND run, run result
     - 1,365
     - 1,051
     - 915

Carrying fields across word ends removes the rounding, and the converter
and the conversion are no longer what costs. But 14 of the carry schedule's
65 rows of method, operation, types and result are still over 1,100
cycles, the worst at 1,251, and they share one cause. One side packs most
of its beats into a few dense words, and the other side has its dense words
among the first side's sparse words, or in an AND a long run makes a
needed side meet every word so that the stream never jumps. For example, take array OR array, with A
holding 256 values in each of words 128 to 143 against B with 240 values in
each of words 0 to 15 and a single value in every other word. The stream
reads B's 240 dense beats while R takes one word in sixteen, writes 112
single-value words one a cycle, reads A's 256 dense beats, and writes 112
more, about 720 cycles one after the other. A carry step looks no further
than w + 1, so A cannot read its dense beats while B's are read. The
read-ahead bound stays at or under 1,044 cycles on every row, so a schedule
that writes the words in order is not ruled out, but it needs each side to
build its words ahead of the word being written and hold them until the
other side has caught up.

The model's readahead schedules (``readahead2`` to ``readahead128``) do
that with a queue of K built words a side. Each side's builder takes one
beat a cycle with the carry step, pushes at most one word a cycle and
stops while its queue is full, and a writer combines equal heads, writes
or drops the lower one, and takes one word a cycle. Estimated on the worst
data of all the searches, the word stream's worst is 1,230 cycles at K = 2,
1,201 at 16, 1,153 at 64, 1,121 at 96 and 1,086 at 128, which is the
first depth within 1,100 cycles, with 14 to spare (32 Kbit a side, half an
operand buffer). The depth is set by a side whose beat covers many words,
such as a long run ahead of its own dense words: its builder pushes one
word a cycle, its queue fills while the other side builds its dense words,
and its own dense beats wait behind it.

The model's beat queue schedules (``beatqueue2`` to ``beatqueue128``) remove
that cause. An entry holds a beat as it was read, which the writer expands a
word a cycle, or one word built from the fields of several beats, so a long
run or a sparse beat takes one entry. Entries are 256 bits, like words. On
the same data the word stream's worst is 1,156 cycles at 16 entries, 1,097
at 32, the first depth within 1,100 cycles (8 Kbit a side), and 1,037 at 64.
The depth is then set by dense words alone: where one side's dense words
follow the other side's, the second side must build them while the first
builds its own. Neither the carry, a readahead nor a beat queue schedule was
built.

Descriptor latency
~~~~~~~~~~~~~~~~~~

A descriptor for a top-row lane with its first beat behind it takes this
path:

.. list-table:: Descriptor latency budget
   :header-rows: 1

   * - Edge
     - Register
   * - 0
     - pin register (descriptor accepted)
   * - 1
     - descriptor FIFO head
   * - 2
     - job register (paired, lane chosen)
   * - 3
     - column head register
   * - 4, 5, 6
     - forward registers of rows 0, 1 and 2
   * - 7
     - SRAM write of the first beat

That is 7 of the 8 cycles. The SRAM wrapper has no input register, so the
forward register drives the SRAM pins across the lane. The one spare cycle is
left for the long wires from the band to the right column head.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Functional mode
     - Shift mode
   * - clk
     - 1.176 ns (850 MHz)
     - 10 ns
   * - reg_clk
     - 5.0 ns (200 MHz), asynchronous to clk
     - 10 ns

rst_n and reg_rst_n are asserted asynchronously and released through a reset
synchronizer (``soe_reset_sync``) in their own domain. Logic after the
synchronizers uses synchronous reset, because ASAP7 has no scan flip-flop
with an asynchronous reset. The core reset reaches the lanes through a
pipeline that the top drives up each column, one lane per cycle (rst_n in,
rst_out_n out). In test mode the synchronizers pass their reset input
straight through, so that a tester controls every reset.

Each side sees the other's reset through two ordinary flip-flops
(``soe_sync``) in its own clock, for both edges, before any logic uses it.
The one exception is reg_ack. An acknowledge that the core side raised just
before its reset would pass its own synchronizer up to two edges ahead of the
core's reset state, so the core reset also clears reg_ack at once, through a
reset synchronizer in reg_clk that is released with the two-flop copy. This
flip-flop has an asynchronous clear and stays out of the scan chains.
Every ready, valid and acknowledge output is low while the logic behind it is
in reset. The stream outputs fall at the first clk edge after rst_n falls, so
a transfer at that edge belongs to the traffic that the reset cuts.

.. list-table:: Minimum reset lengths
   :header-rows: 1

   * - Reset
     - Minimum low time
     - What it must cover
   * - rst_n
     - 40 ns
     - 2 clk edges of synchronizer, 4 of lane reset pipeline, the collector
       and dispatcher, and 3 reg_clk edges for the register side's request
       gate and acknowledge synchronizer to clear (15 ns), with margin
   * - reg_rst_n
     - 40 ns
     - 2 reg_clk edges of synchronizer and 2 clk edges for the core side to
       see it, with margin

A core reset alone clears the ingress units, dispatcher, lanes, collector and
register bank. The register side clears reg_ack as soon as rst_n falls,
through a reset synchronizer of the core reset in reg_clk, and holds it and
any new request until the core side is out of reset. A register reset alone clears the register side; the core side drops
its acknowledge and the stream traffic goes on. :doc:`interface` states the
outcome of a transfer cut in each phase.

Modes and scan
~~~~~~~~~~~~~~

The sign-off modes are func (scan_en = 0, test_mode = 0) and shift
(scan_en = 1, test_mode = 1). Scan is full and muxed. Synthesis maps plain
flip-flops, and the flow swaps them for scan flip-flops after the floorplan
and stitches chains by location after global placement, each chain in one
clock domain. A lane has four chains (scan_in[3:0] to scan_out[3:0]). The top
has 32: the six lanes' 24 on scan_in[23:0], seven clk chains on 24 to 30 and
one reg_clk chain on 31. Clock gates (``soe_clock_gate``, the ASAP7 ICG) take scan_en as their
test enable.

Clock trees
~~~~~~~~~~~

The lane builds its own tree from its clk pin. The top's trunk climbs the
vertical channel to the six lanes' clk pins, and the top's own registers are
balanced against the lanes' insertion delay, which the top reads from the
lane's timing view. The SRAMs are clocked from the register tree, not from a
tree of their own.

.. list-table:: Clock tree targets (slow corner, routed)
   :header-rows: 1

   * - Level and clock
     - Insertion delay at the registers
     - Spread of register arrivals
   * - soe_lane, clk
     - at most 350 ps
     - at most 100 ps
   * - soe_top, clk
     - at most 600 ps
     - at most 100 ps
   * - soe_top, reg_clk
     - at most 350 ps
     - at most 100 ps

The clock's 5% derate on each side costs a tenth of the insertion delay that
two registers do not share, so 350 ps in the lane keeps that cost within the
35 ps of setup uncertainty. The top's clk adds a trunk of up to 250 ps to the
lane's 350 ps. A spread of 100 ps keeps the hold repair between neighbouring
registers small, since hold buffers must stay under 10% of the cell area.
Clock nets stay within 80 ps of transition.

Floorplan
---------

The lane's outline follows its synthesized cells at 54% utilization. Its six SRAMs (16.72 x 84 um each) stand
upright in a row along the north edge as three facing pairs (A, B and R), with
their pins on the inner edges of each pair and a pin channel between them, so
that a buffer's 256-bit word leaves through one channel. The
compare window, population count and control sit in the band below the row.
The forward chain enters on the south edge and leaves on the north edge at the
same x, and the return chain the other way, so that chain wires between lanes
in a column cross the 12 um channel straight.

.. list-table:: Lane area, first synthesis
   :header-rows: 1

   * - Item
     - um2
   * - 6 SRAMs
     - 8,427
   * - 66,438 cells (0.131 um2 a cell)
     - 8,717
   * - allowance for placement repair and scan, 15%
     - 1,308
   * - free area at 54% utilization
     - about 17,000

The plan estimated 26,000 cells a lane. The first synthesis gave 66,438,
because the three engines that keep the lane within its cycle budget at a
merge window of 16 are larger than planned (array merge unit about 18,000,
bitmap and run unit about 23,500, type converter about 15,000). A window of
8 would save about 8,600 cells but needs about 1,536 cycles for a full array
pair, so the window stays at 16 and the planned sizes are corrected here: about
66,000 cells a lane, 20,000 for the top's own logic, and 418,000 in all.
The lane is widened rather than made taller, so that the die keeps its 1.3 to 1
shape.

The lane schedule with overlapped conversion and drain added about 4,200
cells (75,038 synthesized, with the holding registers, the map of written R
words and the word stream's skip). At 54% the lane is now 208.7 x 164.7 um
(34,366 um2) and the die 431.5 x 563.2 um (243,037 um2), over the outline
goals of 33,300 and 236,000 um2 set at the RTL freeze. We kept the
utilization, and the goals are open in the pending list.

Lanes stand in two columns of
three with 12 um channels, over a band of top logic along the south edge
about 40 um tall. The left column is mirrored (MY), and the lane's clock pin is
on its west edge, so that in both columns it faces the vertical channel where
the clock trunk climbs. The completion
and register logic sits at the band's west end, next to their pins. The
channels hold rows for clock buffers and repeaters only.

Layers and power
~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Level
     - Signal layers
     - Supply
     - IR-drop share
   * - soe_lane
     - M1 to M6
     - up to M6, pins on M6
     - 1.0%
   * - soe_top
     - M1 to M7
     - M8 and M9 mesh over the die
     - 2.0%

The drops of the two levels add, so the 3% of the requirements is shared as
above. Each SRAM is taken as drawing 3 mW.

ECO revision
------------

The second stepping raises the hold uncertainty from 5 to 10 ps and lowers
the transition limit on data nets from 150 to 100 ps, at both levels and in
both modes. Clock nets keep their 80 ps limit, and setup and the SLVT cap
must still be met. The base revision tapes out without these margins.

The revision is an ECO on each level's routed database. Floorplan, pins,
macros, power grid and clock tree stay as built, the RTL does not change,
and at most 5% of a level's cells may be added or resized. The lane is
revised first, and the top is then repaired against the revised lane's
timing views. The lane's pins are frozen, so its abstract does not change
and the top keeps its floorplan.
