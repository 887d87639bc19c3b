Interface
=========

The write merge engine (``merge_top``) has one clock domain for function, ``clk``, and a TAP on ``jtag_tck``. Every
port is registered at the boundary. A valid/ready transfer takes place on a rising edge of ``clk`` where both are
high. An output that is offered keeps its valid and its fields until it is taken. Command and credit ports that have
no ready are single-cycle pulses, each pulse one message. Widths in the tables are in bits, and a range such as
``[27:0]`` is given where it is not one bit.

The hardened slice ``merge_slice`` is placed four times (``u_slice0`` to ``u_slice3``). Its ports are listed after
the top's, because integration of the block needs only the top's ports.

Top ports
---------

Clock, reset and host port (north edge)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

============================ ===== ====== ==========================================================================
port                         dir   width  meaning
============================ ===== ====== ==========================================================================
``clk``                      in    1      function clock, 130 MHz; scan shift clock, 25 MHz
``rst_n``                    in    1      reset of the ``clk`` domain, active low, asynchronous assertion
``host_in_valid``            in    1      host beat offered
``host_in_ready``            out   1      host beat taken
``host_in_data``             in    64     sector data, bytes 8k to 8k+7 of the sector in beat k, byte 8k in [7:0]
``host_in_sos``              in    1      first beat of a sector or packet; ``host_in_hdr`` is valid with it
``host_in_eos``              in    1      last beat of a sector or packet; ``host_in_crc`` is valid with it
``host_in_hdr``              in    48     sector header, see below
``host_in_crc``              in    32     CRC-32 of the sector's 512 bytes
``host_cpl_valid``           out   1      completion offered
``host_cpl_ready``           in    1      completion taken
``host_cpl_id``              out   8      id of the write or configuration packet
``host_cpl_status``          out   2      0 done, 1 CRC error in the unit, 2 configuration error, 3 not used
``host_cpl_data``            out   64     register value of a configuration read with status 0, else 0
============================ ===== ====== ==========================================================================

Channel group ports (south edge)
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

Channel group k (0 to 3) lies beneath ``u_slicek`` and has the ports below with the prefix ``chk_`` (``ch0_`` to
``ch3_``). The slice has the same ports with the prefix ``flash_``, and the top passes them through a delay cell
(Specification, Port budgets).

============================ ===== ====== ==========================================================================
port (after ``chk_``)        dir   width  meaning
============================ ===== ====== ==========================================================================
``ready``                    out   1      slice out of reset, takes returns and credits
``gen``                      out   1      the slice's generation, valid while ``ready`` is high
``rd_credit_valid``          in    1      one read command credit
``rd_credit_gen``            in    1      generation of the credit
``rd_cmd_valid``             out   1      read command for one unit
``rd_cmd_unit``              out   28     unit number
``rd_cmd_tag``               out   8      tag, see below
``ret_valid``                in    1      flash return beat offered
``ret_ready``                out   1      flash return beat taken
``ret_data``                 in    64     sector data, byte order as on the host port
``ret_sos``                  in    1      first beat of a returned sector
``ret_eos``                  in    1      last beat of a returned sector; ``ret_crc`` is valid with it
``ret_sector``               in    3      sector index within the unit, constant through the sector
``ret_tag``                  in    8      tag of the read command, constant through the sector
``ret_crc``                  in    32     CRC-32 of the returned sector
``prog_credit_valid``        in    1      one program credit
``prog_credit_init``         in    1      1: initial grant; 0: the program of ``prog_credit_tag`` has finished
``prog_credit_tag``          in    8      tag of the finished program; with ``init``, only its generation counts
``prog_cmd_valid``           out   1      program command for one unit, ahead of its 512 beats
``prog_cmd_unit``            out   28     unit number
``prog_cmd_tag``             out   8      tag
``prog_valid``               out   1      program beat offered
``prog_ready``               in    1      program beat taken
``prog_data``                out   64     sector data, byte order as on the host port
``prog_sos``                 out   1      first beat of a sector
``prog_eos``                 out   1      last beat of a sector; ``prog_crc`` is valid with it
``prog_sector``              out   3      sector index, 0 to 7 in order
``prog_crc``                 out   32     CRC-32 of the sector, inverted where the sector is marked in error
============================ ===== ====== ==========================================================================

TAP and scan (west edge)
^^^^^^^^^^^^^^^^^^^^^^^^

============================ ===== ====== ==========================================================================
port                         dir   width  meaning
============================ ===== ====== ==========================================================================
``jtag_tck``                 in    1      test clock, 20 MHz, asynchronous to ``clk``
``jtag_tms``                 in    1      test mode select, sampled on the rising edge of ``jtag_tck``
``jtag_tdi``                 in    1      test data in, sampled on the rising edge
``jtag_tdo``                 out   1      test data out, changes on the falling edge
``jtag_trst_n``              in    1      TAP reset, active low, asynchronous
``scan_en``                  in    1      scan shift enable
``scan_mode``                in    1      scan test mode: bypasses the reset synchronizers
``scan_in``                  in    21     chain inputs: [4k+3:4k] slice k, [19:16] top, [20] TAP (on ``jtag_tck``)
``scan_out``                 out   21     chain outputs, numbered as ``scan_in``
============================ ===== ====== ==========================================================================

``scan_en`` and ``scan_mode`` are held low in function. ``scan_out`` is tied low in the RTL and driven by the
chains that the flow stitches.

Host port
---------

Sectors and packets
^^^^^^^^^^^^^^^^^^^

A host sector is 64 beats, from a beat with ``host_in_sos`` to a beat with ``host_in_eos``. A configuration packet
is one beat with both set. Header fields (``host_in_hdr``, valid with ``host_in_sos``):

========== ============ ==========================================================================================
bits       field        meaning
========== ============ ==========================================================================================
[1:0]      kind         0 write sector, 1 reserved, 2 configuration read, 3 configuration write
[2]        first        first sector of a write
[3]        last         last sector of a write
[6:4]      sector       sector index within the unit
[7]        (reserved)   0
[15:8]     id           write or packet id, returned in its completion
[43:16]    unit         unit number (4 KB mapping unit); for configuration, [23:16] is the register address
[47:44]    (reserved)   0
========== ============ ==========================================================================================

A write is one to eight sectors of one unit with one id, sent back to back from its first to its last sector, each
sector index at most once. The host may leave idle cycles between any two beats. Back to back means that no other
sector or packet comes between them. A write of one sector has both ``first`` and ``last`` set. The unit's channel
group, and so its slice, is ``unit[1:0]``.

A packet of kind 1, of any length from its ``host_in_sos`` beat to its ``host_in_eos`` beat, is taken in full and
dropped, and counted in register ``DROPPED``. The host must keep to the sector length of 64 beats; a sector of
another length gives undefined data but never blocks the port.

Write completion
^^^^^^^^^^^^^^^^

Each write gets exactly one completion, with its id, once the program credit of its unit has returned from the
channel. Its status is 1 if any sector of the unit was marked in error (see CRC), else 0. Each configuration
packet gets one completion, with status 2 for an unknown register address or a write to a read-only register.
Completions leave in any order, and the order between a configuration completion and write completions is free. A
completion is loaded only into an empty output register, so ``host_cpl_valid`` is low for at least one cycle after
each transfer.

Hazard rules
^^^^^^^^^^^^

Every write in flight owns one of 32 entries of the hazard table from its first sector until its completion has
been sent. The first sector of a write takes an entry only when all of these hold at its lookup:

- no entry holds the same unit,
- an entry is free,
- the unit's slice has a free bank and all four slices are ready,
- no MBIST run is pending or running.

Otherwise the write is held at the lookup stage until the condition clears. The beats behind it wait in the ingress
queue, and ``host_in_ready`` falls once that queue fills. The sectors after the first use the write's own entry
without a lookup. The table ends a fill by itself: in the cycle in which it dispatches the last sector of a write it
marks the entry closed, and it sends a close command to the slice behind that sector.

Cases where requests meet on one unit, bank, credit or port:

========================================================= ==========================================================
case                                                      outcome
========================================================= ==========================================================
two writes to one unit                                    the second is held until the first's completion has been
                                                          sent; it then reads the unit with the first one's data
lookup of a write and program credit of its unit,         the lookup sees the table as at the start of the cycle,
one cycle                                                 so the write is held; it passes no earlier than the cycle
                                                          after the completion leaves
lookup and any slice event, one cycle                     events take effect for the next cycle's lookup
two lookups on one unit in consecutive cycles             the second sees the entry that the first allocated
last sector of a write and the close command              the close command reaches the slice after the sector's
                                                          last beat. It takes one dispatch cycle of its slice, so
                                                          a first sector for that slice in the next cycle waits
                                                          one cycle at the lookup stage. At the port, behind the
                                                          ingress queue, ``host_in_ready`` is then low for 0 or 2
                                                          cycles, one on average.
two program credits for one slice, one cycle              not possible: a slice port carries one credit a cycle
program credits of several slices, one cycle              each marks its entry done; completions leave one every
                                                          second cycle, lowest entry first
read return or credit with a stale tag                    taken (``ret_ready`` high) and dropped
completion port held by the host                          completions wait in the table; entries stay in use
========================================================= ==========================================================

Latency
^^^^^^^

The header and first beat of a sector are taken in cycle 0. Without contention, the first beat is written to the
bank's macro on the clock edge that ends cycle 7 (input register 1, decode 1, hazard 2, dispatch 3 and 4, slice
input 5, crossbar and CRC 6, macro write 7). Without contention means no hold at the lookup and an empty ingress
queue. A sector that follows an earlier hold in an unbroken stream can wait in that queue, and its figure is then 8
or 9. The register ``LATENCY`` gives the measured figure of the last sector. Beats follow one a cycle, so the port
takes one sector in 64 cycles while no write is held.

CRC
---

CRC-32 with the polynomial 0x04C11DB7, reflected input and output, initial value 0xFFFFFFFF and final XOR
0xFFFFFFFF (the CRC-32 of IEEE 802.3), computed over the sector's 512 bytes in byte order 0 to 511. The check
value, over the ASCII string "123456789", is 0xCBF43926.

Each slice checks the CRC of every host sector and every returned flash sector when ``CTRL`` enables the check,
and keeps an error mask of eight bits per bank beside its valid mask:

- a host sector that fails marks its sector;
- a returned flash sector that fails marks its sector only where the host did not write that sector, because
  the bank keeps the host's data there and the flash copy is not used.

The drain regenerates the CRC of every sector from the bank's data and sends it inverted for a marked sector, so
the channel rejects that sector. The write's completion then has status 1.

Channel protocol
----------------

Tags
^^^^

A tag is eight bits: [1:0] bank, [6:2] hazard entry, [7] generation. The generation toggles at every end of the
slice's reset and is given on ``chk_gen``. A read return, a read credit or a program credit whose generation differs
from ``chk_gen`` is stale, and is taken and dropped. A return is also dropped where its bank is not waiting for a
return or its entry differs from the bank's. A returned sector that repeats one already taken under its tag is taken
and dropped.

Commands and credits
^^^^^^^^^^^^^^^^^^^^

The slice's read and program credit counters are zero after reset. While ``chk_ready`` is high, the channel
sequencer grants read credits (``rd_credit_valid`` with ``rd_credit_gen`` equal to ``chk_gen``) and initial
program credits (``prog_credit_valid`` with ``prog_credit_init`` high and the current generation). A slice holds
at most 7 credits of each kind. Each read command and each program command uses one credit. The command fields
(``rd_cmd_unit``, ``rd_cmd_tag``, ``prog_cmd_unit``, ``prog_cmd_tag``) hold their values from one command to the
next.

A program credit with ``prog_credit_init`` low means that the program of the unit in its tag has finished. It
returns one credit and releases the write held on the tag's hazard entry, and only that entry.

The channel sequencer must:

- grant no credit while ``chk_ready`` is low;
- after ``chk_ready`` falls, finish or cancel every read and program sent before, and send none of their
  returns or credits once ``chk_ready`` has risen again; the first new grant comes after that (the protocol
  model shows that a program credit from before two resets in one round trip is otherwise taken as current);
- return the eight sectors of a read in any order, each once, with the command's tag; sectors of different reads
  may interleave only at sector boundaries;
- take a program command's 512 beats in sector order after the command.

Bank sequence
^^^^^^^^^^^^^

A bank goes FREE, FILL, FETCH, MERGE, DRAIN and back to FREE. FILL starts at the first dispatched beat for a free
bank and ends at the close command. A bank whose eight sectors were all written by the host goes from FILL
straight to DRAIN. FETCH waits for a read credit and sends the read command, lowest bank first. MERGE writes each
returned sector whose valid bit is clear into the bank and checks every returned sector's CRC. After the eighth
sector it waits for the drain. One bank drains at a time, lowest bank first, once a program credit is held: the
program command is sent, then 512 beats. The bank is FREE after its last beat has been taken.

Configuration registers
-----------------------

Configuration packets carry the register address in ``unit[7:0]`` of the header, and ``unit[27:8]`` is ignored.
The write data is in ``host_in_data``. Registers are 64 bits. Fields that a table leaves out read as 0.

========= ============ ====== ======================================================================================
address   name         access content
========= ============ ====== ======================================================================================
0x00      ID           RO     [31:0] 0x524D5701 (block and revision)
0x01      CTRL         RW     [0] check host CRC (reset 1), [1] check flash CRC (reset 1)
0x02      STATUS       RO     [5:0] entries in use, [21:6] banks busy (slice k, bank b at 6+4k+b), [22] MBIST
                              pending or running, [23] host port closed for MBIST
0x03      WRITES       RO     [31:0] write completions sent, wraps
0x04      ERRORS       RO     [31:0] write completions with status 1, wraps
0x05      LATENCY      RO     [7:0] header-to-bank-write cycles of the last sector written, a wait in the ingress
                              queue or at the lookup included, 255 when longer
0x06      DROPPED      RO     [15:0] packets of kind 1 dropped, wraps
========= ============ ====== ======================================================================================

A configuration packet is taken at the lookup stage. It waits there until the completion of the configuration packet
before it has reached the output register, and the sectors and configuration packets behind it wait with it. A read
takes the register's value when it is taken at the lookup stage, so ``DROPPED`` may count kind 1 packets sent after
the read while the read waited there.

A host sector is checked under the ``CTRL`` value in force when it passed the lookup stage, so a configuration write
applies to the packets behind it and to none before it. A returned flash sector is checked under the value in force
when its last beat is taken: the old value before the configuration write is accepted, the new one from the cycle
in which its completion is offered, either in between.

Counters count from reset.

Test access
-----------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. There is no boundary register; SAMPLE/PRELOAD and
EXTEST select BYPASS.

============ ============== ======= ================================================================================
instruction  code           length  data register
============ ============== ======= ================================================================================
IDCODE       0001 (reset)   32      0x0524D001: version 0, part 0x524D, manufacturer field 0x000 until assigned
MBIST_CTRL   1000           8       [0] start, [3:1] algorithm, [5:4] background, [7:6] 0. Capture-DR loads [0]
                                    busy (a run pending or running), the held algorithm in [3:1] and background in
                                    [5:4], and 0 in [7:6].
MBIST_STAT   1001           32      see below
BYPASS       1111 and rest  1
============ ============== ======= ================================================================================

Update-DR of MBIST_CTRL loads the algorithm and background and, with [0] set, requests a run, unless a run is
pending or running, in which case the write is ignored. Algorithms: 0 March C- (10N), 1 MATS+ (5N), 2 March X (6N);
others as 0. Backgrounds for the 64-bit word at address a: 0 all zeros, 1 checkerboard (0x5555... where a[0] is 0,
else 0xAAAA...), 2 row stripe (all zeros where a[0] is 0, else all ones), 3 column stripe (0x5555...). A March
element's inverted background is the bitwise complement.

MBIST_STAT, captured at Capture-DR: [0] done (a run has ended since reset), [1] busy, [2] any fail, [18:3] fail per
macro (slice k, bank b at 3+4k+b), [20:19] first failing slice, [22:21] first failing bank, [31:23] first failing
address. Fields other than busy are valid while done is 1 and busy is 0.

A run clears [31:2] when it starts, so these bits read 0 after a run without a fail. The first fail is the first
read of the run, in the order of the algorithm's elements and addresses, whose word differs from the expected one
in any macro. Where several macros differ in that read, the lowest macro number (4k+b) is reported. A stuck cell
fails only reads of its own word, so its own address is reported.

A run closes the host port to writes at the next write boundary, so that the first sector of each later write waits
at its lookup (Hazard rules). It lets every write in flight finish (completions included), and waits until every
bank is free and the table is empty. It then runs the algorithm on all 16 macros at once through their BIST ports,
and reopens the port. The start request crosses to ``clk`` as a toggle, and the toggle, its synchronizer and the
copy it is compared with are reset by ``rst_n`` only. MBIST_CTRL takes a request from the second rising edge of
``jtag_tck`` after ``rst_n`` rises, and one made earlier starts no run.

Resets
------

========================= =========== ==============================================================================
reset                     minimum     effect
========================= =========== ==============================================================================
``rst_n`` alone           16 ``clk``  the whole ``clk`` domain and the MBIST start toggle; hazard table, banks, credits
                          cycles      and queues are emptied, every slice's generation toggles; ``host_in_ready``
                                      and every ``chk_ready`` are low from assertion until the slices are ready
``jtag_trst_n`` alone     2 ``tck``   TAP to Test-Logic-Reset with IDCODE; function and an MBIST run go on
                          cycles
both                      the longer  as both rows
========================= =========== ==============================================================================

``host_in_ready`` is low at the first four rising edges of ``clk`` after ``rst_n`` rises, and rises once all four
slices report ready. Writes in flight at reset are lost without completion.

Slice ports
-----------

``merge_slice`` has ``clk``, ``rst_n`` (the raw block reset; the slice has its own synchronizer), the ``flash_``
ports (the ``chk_`` ports above), and the ports below on its north edge. All outputs are registered. Its own
parameter ``BANKS`` (2 to 4, default 4) sets the banks; bank ports stay 2 bits wide and mask ports 4 bits wide.

============================ ===== ====== ==========================================================================
port                         dir   width  meaning
============================ ===== ====== ==========================================================================
``disp_valid``               in    1      dispatch beat; the slice takes every beat, there is no ready
``disp_close``               in    1      with ``disp_valid``: close command, no data
``disp_data``                in    64     host beat
``disp_sos``                 in    1      first beat of a sector
``disp_eos``                 in    1      last beat of a sector; ``disp_crc`` is valid with it
``disp_crc``                 in    32     host CRC of the sector
``disp_sector``              in    3      sector index, constant through the sector
``disp_bank``                in    2      target bank
``disp_entry``               in    5      hazard entry of the write
``disp_unit``                in    28     unit number
``cfg_check_host``           in    1      check host CRC (register CTRL[0])
``cfg_check_flash``          in    1      check flash CRC (register CTRL[1])
``bist_en``                  in    1      BIST mode: drives A_BIST_EN of every bank
``bist_op_valid``            in    1      one March operation on every bank
``bist_write``               in    1      1 write, 0 read
``bist_addr``                in    9      word address
``bist_bg``                  in    2      background, coded as in MBIST_CTRL
``bist_inv``                 in    1      inverted background
``bist_res_valid``           out   1      result of a read, 5 cycles after its ``bist_op_valid`` at the slice's pins
``bist_res_fail``            out   4      per bank: read word differed from the expected word
``evt_ready``                out   1      slice out of reset
``evt_free_valid``           out   1      a bank has become FREE
``evt_free_bank``            out   2      that bank
``evt_err_valid``            out   1      the unit of an entry has a sector marked in error
``evt_err_entry``            out   5      that entry
``evt_prog_valid``           out   1      program credit of an entry has returned (tag's generation current)
``evt_prog_entry``           out   5      that entry
``evt_write_valid``          out   1      the first beat of a sector has been written to its bank, one cycle after
                                          the macro's write edge
``scan_en``                  in    1      scan shift enable
``scan_mode``                in    1      scan test mode
``scan_in``                  in    4      chain inputs
``scan_out``                 out   4      chain outputs, tied low in the RTL
============================ ===== ====== ==========================================================================

A close command for bank b arrives after the last beat of the write's last sector and carries the write's entry
and unit. ``evt_err_valid`` pulses at least once for a unit that has a sector marked, no later than the cycle in
which its program command leaves. ``evt_free_valid`` pulses once at the end of each drain. At most one pulse of each
event port leaves a cycle. With an uncontended first beat taken at the top in cycle 0, the slice's input register
holds it in cycle 5 and ``evt_write_valid`` is high in cycle 8.

During ``bist_en`` the slice's functional side is idle, because the top starts MBIST only with every bank free.
The slice drives each macro's A_BIST_MEN, A_BIST_WEN, A_BIST_REN, A_BIST_ADDR and A_BIST_DIN from registers
beside the macro, and compares A_DOUT with the expected word of the read's address, background and inversion.
