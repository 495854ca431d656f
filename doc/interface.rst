Feature matcher interface
=========================

Result records
--------------

Every entry of the result queue is 72 bits and is sent on the bridge as nine bytes, least
significant byte first. Bits 2:0 hold the record type. Unused bits are zero.

======  =====================  ==================================================================
type    record                 fields (bit ranges)
======  =====================  ==================================================================
1       frame header           3 camera, 19:4 frame number, 27:20 generation, 59:28 trigger
                               timestamp (core cycles), 60 frame dropped, 61 overrun,
                               69:62 record count
2       feature                3 camera, 11:4 slot (0 to 2*SLOTS-1), 29:12 x (unsigned, 8
                               fractional bits, clamped), 46:30 y (as x), 62:47 iteration counts
                               (four 4-bit fields, level 0 in 50:47 up to level 3 in 62:59),
                               65:63 status, 69:66 tile-exit bits (bit 66 for level 0)
3       results dropped        as the frame header, with 69:62 the number of records not sent
4       build reply            3 camera, 11:4 slot, 27:12 frame number, 30:28 status,
                               32:31 first failing level, 50:33 level-0 determinant mantissa m_d
                               (17 bits), 56:51 n + 2s of level 0
5       IMU sample             3 zero, 23:4 timestamp bits 19:0, 39:24 gyro x, 55:40 gyro y,
                               71:56 gyro z
6       register read data     19:4 word address, 51:20 data
======  =====================  ==================================================================

Build reply status: 0 ok, 1 low_texture (d <= 0 or determinant test), 2 low_eigenvalue, 3
frame_stale, 4 slot_live, 5 store_error.

Register bus
------------

The host reaches a 32-bit register bus with 16-bit word addresses. Bits 15:12 select the unit
window, and each unit decodes the 12-bit offset.

======  ====================================================
window  unit
======  ====================================================
0x0     global control: identity, geometry, triggers, resets, COMMIT, generation
0x1     capture 0 (registers, FPN table, flat-field sums)
0x2     capture 1
0x3     pyramid store and SDRAM controller
0x4     template builders (command and reply)
0x5     tracking, camera 0 (staging set, prediction table)
0x6     tracking, camera 1
0x7     result queue
0x8     IMU front end
0x9     trace capture
======  ====================================================
