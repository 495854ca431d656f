# Worst paths of the routed 104-slot seeds

nextpnr's routed Fmax lines and its critical path report for every clock of each seed that
routed, from the logs of the runs in `runs/pnr-104-slots.md`, with the source-file lines of each
cell left out. The cross-domain reports are left out as well, since the routed crossing check
covers those paths. Seeds that did not route have no routed report.

## af4effd, router1, seed 1

```
Max frequency for clock              '$glbnet$sdram_clock_internal': 115.71 MHz (PASS at 100.00 MHz)
Max frequency for clock           '$glbnet$usb_clock$TRELLIS_IO_IN': 131.41 MHz (PASS at 60.00 MHz)
Max frequency for clock '$glbnet$camera1_pixel_clock$TRELLIS_IO_IN': 171.82 MHz (PASS at 36.00 MHz)
Max frequency for clock '$glbnet$camera0_pixel_clock$TRELLIS_IO_IN': 152.60 MHz (PASS at 36.00 MHz)
Max frequency for clock                        '$glbnet$core_clock': 55.84 MHz (PASS at 50.00 MHz)
Max delay <async>                                           -> posedge $glbnet$camera0_pixel_clock$TRELLIS_IO_IN: 9.45 ns
Max delay <async>                                           -> posedge $glbnet$camera1_pixel_clock$TRELLIS_IO_IN: 9.27 ns
Max delay <async>                                           -> posedge $glbnet$core_clock                       : 4.23 ns
Max delay <async>                                           -> posedge $glbnet$sdram_clock_internal             : 4.00 ns
Max delay <async>                                           -> posedge $glbnet$usb_clock$TRELLIS_IO_IN          : 4.36 ns
Max delay posedge $glbnet$camera0_pixel_clock$TRELLIS_IO_IN -> posedge $glbnet$core_clock                       : 2.51 ns
Max delay posedge $glbnet$camera1_pixel_clock$TRELLIS_IO_IN -> posedge $glbnet$core_clock                       : 1.97 ns
Max delay posedge $glbnet$core_clock                        -> <async>                                          : 2.89 ns
Max delay posedge $glbnet$core_clock                        -> posedge $glbnet$camera0_pixel_clock$TRELLIS_IO_IN: 2.97 ns
Max delay posedge $glbnet$core_clock                        -> posedge $glbnet$camera1_pixel_clock$TRELLIS_IO_IN: 2.86 ns
Max delay posedge $glbnet$core_clock                        -> posedge $glbnet$sdram_clock_internal             : 6.62 ns
Max delay posedge $glbnet$core_clock                        -> posedge $glbnet$usb_clock$TRELLIS_IO_IN          : 2.70 ns
Max delay posedge $glbnet$sdram_clock_internal              -> posedge $glbnet$core_clock                       : 1.91 ns
Max delay posedge $glbnet$usb_clock$TRELLIS_IO_IN           -> posedge $glbnet$core_clock                       : 2.08 ns

Critical path report for clock '$glbnet$sdram_clock_internal' (posedge -> posedge):
      type curr  total name
  clk-to-q  0.46  0.46 Source pyramid.controller.next_hit_now_TRELLIS_FF_DI_Q_LUT4_Z_C_TRELLIS_FF_Q_1.Q
   routing  1.08  1.54 Net pyramid.controller.next_hit_now_TRELLIS_FF_DI_Q_LUT4_Z_C[1] (123,81) -> (122,78)
                         Sink pyramid.controller.next_hit_now_TRELLIS_FF_DI_Q_LUT4_Z.C
     logic  0.21  1.74 Source pyramid.controller.next_hit_now_TRELLIS_FF_DI_Q_LUT4_Z.F
   routing  0.37  2.12 Net pyramid.controller.next_hit_now_TRELLIS_FF_DI_Q[3] (122,78) -> (122,78)
                         Sink pyramid.controller.next_hit_now_TRELLIS_FF_DI_Q_LUT4_D.D
     logic  0.21  2.32 Source pyramid.controller.next_hit_now_TRELLIS_FF_DI_Q_LUT4_D.F
   routing  0.04  2.36 Net pyramid.controller.next_hit_now_TRELLIS_FF_DI_Q_LUT4_D_Z[3] (122,78) -> (122,78)
                         Sink pyramid.controller.advance_LUT4_Z_C_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_Z.D
     logic  0.21  2.57 Source pyramid.controller.advance_LUT4_Z_C_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_Z.F
   routing  0.64  3.20 Net pyramid.controller.advance_LUT4_Z_C_LUT4_C_Z_TRELLIS_FF_DI_Q[2] (122,78) -> (121,77)
                         Sink pyramid.controller.advance_LUT4_Z_C_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_D.D
     logic  0.21  3.41 Source pyramid.controller.advance_LUT4_Z_C_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_D.F
   routing  0.85  4.26 Net pyramid.controller.advance_LUT4_Z_C_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_D_Z[1] (121,77) -> (120,80)
                         Sink pyramid.controller.advance_LUT4_Z_C_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_D_Z_LUT4_D.D
     logic  0.21  4.47 Source pyramid.controller.advance_LUT4_Z_C_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_D_Z_LUT4_D.F
   routing  0.24  4.71 Net pyramid.controller.advance_LUT4_Z_C_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_D_Z_LUT4_D_Z[2] (120,80) -> (120,80)
                         Sink pyramid.controller.advance_TRELLIS_FF_CE_Q_LUT4_Z.D
     logic  0.21  4.92 Source pyramid.controller.advance_TRELLIS_FF_CE_Q_LUT4_Z.F
   routing  0.57  5.49 Net pyramid.controller.advance_TRELLIS_FF_CE_Q[3] (120,80) -> (120,80)
                         Sink pyramid.controller.activate_banks_LUT4_Z_2_D_LUT4_Z.D
     logic  0.21  5.70 Source pyramid.controller.activate_banks_LUT4_Z_2_D_LUT4_Z.F
   routing  0.64  6.33 Net pyramid.controller.activate_banks_LUT4_Z_2_D[1] (120,80) -> (122,81)
                         Sink pyramid.controller.activate_banks_LUT4_Z_2.D
     logic  0.21  6.54 Source pyramid.controller.activate_banks_LUT4_Z_2.F
   routing  0.85  7.39 Net pyramid.controller.activate_banks[0] (122,81) -> (121,83)
                         Sink pyramid.controller.activate_banks_LUT4_Z_2_D_LUT4_C_Z_LUT4_D.C
     logic  0.21  7.59 Source pyramid.controller.activate_banks_LUT4_Z_2_D_LUT4_C_Z_LUT4_D.F
   routing  0.72  8.31 Net pyramid.controller.activate_banks_LUT4_Z_2_D_LUT4_C_Z_LUT4_D_Z[3] (121,83) -> (121,78)
                         Sink pyramid.controller.precharge_ready_next_LUT4_Z.D
     logic  0.21  8.52 Source pyramid.controller.precharge_ready_next_LUT4_Z.F
   routing  0.12  8.64 Net pyramid.controller.precharge_ready_next[0] (121,78) -> (121,78)
                         Sink pyramid.controller.next_hit_now_TRELLIS_FF_DI_Q_LUT4_Z_1_C_TRELLIS_FF_Q_1.DI
     setup  0.00  8.64 Source pyramid.controller.next_hit_now_TRELLIS_FF_DI_Q_LUT4_Z_1_C_TRELLIS_FF_Q_1.DI
2.54 ns logic, 6.10 ns routing

Critical path report for clock '$glbnet$usb_clock$TRELLIS_IO_IN' (posedge -> posedge):
      type curr  total name
  clk-to-q  0.46  0.46 Source core.host.receive_fifo.write_binary_TRELLIS_FF_Q_2.Q
   routing  0.56  1.02 Net core.host.receive_fifo.write_binary[0] (120,27) -> (120,27)
                         Sink core.host.receive_fifo.running_sync.first_TRELLIS_FF_DI_Q_LUT4_D_C_LUT4_D_B_LUT4_B.C
     logic  0.21  1.23 Source core.host.receive_fifo.running_sync.first_TRELLIS_FF_DI_Q_LUT4_D_C_LUT4_D_B_LUT4_B.F
   routing  0.54  1.77 Net core.host.receive_fifo.running_sync.first_TRELLIS_FF_DI_Q_LUT4_D_C_LUT4_D_B_LUT4_B_Z[2] (120,27) -> (120,27)
                         Sink core.host.receive_fifo.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_B_LUT4_Z_C_LUT4_Z.D
     logic  0.21  1.98 Source core.host.receive_fifo.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_B_LUT4_Z_C_LUT4_Z.F
   routing  0.37  2.35 Net core.host.receive_fifo.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_B_LUT4_Z_C[3] (120,27) -> (120,27)
                         Sink core.host.receive_fifo.running_sync.first_TRELLIS_FF_DI_Q_LUT4_D_C_LUT4_D_Z_LUT4_Z.D
     logic  0.21  2.55 Source core.host.receive_fifo.running_sync.first_TRELLIS_FF_DI_Q_LUT4_D_C_LUT4_D_Z_LUT4_Z.F
   routing  0.60  3.16 Net core.host.receive_fifo.running_sync.first_TRELLIS_FF_DI_Q_LUT4_D_C_LUT4_D_Z[2] (120,27) -> (120,26)
                         Sink core.host.receive_fifo.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z.C
     logic  0.21  3.36 Source core.host.receive_fifo.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z.F
   routing  0.44  3.80 Net core.host.receive_fifo.running_sync.first_TRELLIS_FF_DI_Q[3] (120,26) -> (120,26)
                         Sink core.host.receive_fifo.running_sync.first_TRELLIS_FF_DI_Q_LUT4_D.D
     logic  0.21  4.01 Source core.host.receive_fifo.running_sync.first_TRELLIS_FF_DI_Q_LUT4_D.F
   routing  0.19  4.20 Net core.host.receive_fifo.running_sync.first_TRELLIS_FF_DI_Q_LUT4_D_Z[3] (120,26) -> (120,26)
                         Sink core.host.bridge.receive_fire_LUT4_Z.D
     logic  0.21  4.40 Source core.host.bridge.receive_fire_LUT4_Z.F
   routing  3.07  7.48 Net core.host.bridge.receive_fire (120,26) -> (64,22)
                         Sink core.host.receive_fifo.storage.memory.0.0.WEA
     setup  0.13  7.61 Source core.host.receive_fifo.storage.memory.0.0.WEA
1.84 ns logic, 5.77 ns routing

Critical path report for clock '$glbnet$camera1_pixel_clock$TRELLIS_IO_IN' (posedge -> posedge):
      type curr  total name
  clk-to-q  0.46  0.46 Source core.video[1].capture.crossing.write_binary_TRELLIS_FF_Q_2.Q
   routing  0.56  1.02 Net core.video[1].capture.crossing.write_binary[0] (2,44) -> (2,44)
                         Sink core.video[1].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_1_D_LUT4_Z_1_D_LUT4_Z_D_LUT4_Z.C
     logic  0.21  1.23 Source core.video[1].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_1_D_LUT4_Z_1_D_LUT4_Z_D_LUT4_Z.F
   routing  0.52  1.75 Net core.video[1].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_1_D_LUT4_Z_1_D_LUT4_Z_D[2] (2,44) -> (4,44)
                         Sink core.video[1].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_1_D_LUT4_Z_1_D_LUT4_Z.D
     logic  0.21  1.96 Source core.video[1].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_1_D_LUT4_Z_1_D_LUT4_Z.F
   routing  0.37  2.33 Net core.video[1].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_1_D_LUT4_Z_1_D[3] (4,44) -> (4,44)
                         Sink core.video[1].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_1_D_LUT4_Z_1.D
     logic  0.21  2.54 Source core.video[1].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_1_D_LUT4_Z_1.F
   routing  0.53  3.07 Net core.video[1].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_1_D[3] (4,44) -> (4,44)
                         Sink core.video[1].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_1.D
     logic  0.21  3.28 Source core.video[1].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_1.F
   routing  0.04  3.31 Net core.video[1].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q[2] (4,44) -> (4,44)
                         Sink core.video[1].capture.front.lost_now_LUT4_Z_D_LUT4_Z_1.D
     logic  0.21  3.52 Source core.video[1].capture.front.lost_now_LUT4_Z_D_LUT4_Z_1.F
   routing  0.90  4.42 Net core.video[1].capture.front.lost_now_LUT4_Z_C[1] (4,44) -> (2,50)
                         Sink core.video[1].capture.front.next_beat_LUT4_Z_1.D
     logic  0.21  4.63 Source core.video[1].capture.front.next_beat_LUT4_Z_1.F
   routing  0.64  5.26 Net core.video[1].capture.front.lost_now_LUT4_C_Z_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_DI[2] (2,50) -> (3,52)
                         Sink core.video[1].capture.front.lost_now_LUT4_C.D
     logic  0.21  5.47 Source core.video[1].capture.front.lost_now_LUT4_C.F
   routing  0.35  5.82 Net core.video[1].capture.front.lost_now_LUT4_C_Z (3,52) -> (3,52)
                         Sink core.video[1].capture.front.lost_now_LUT4_C_Z_TRELLIS_FF_CE.CE
     setup  0.00  5.82 Source core.video[1].capture.front.lost_now_LUT4_C_Z_TRELLIS_FF_CE.CE
1.92 ns logic, 3.90 ns routing

Critical path report for clock '$glbnet$camera0_pixel_clock$TRELLIS_IO_IN' (posedge -> posedge):
      type curr  total name
  clk-to-q  0.46  0.46 Source core.video[0].capture.crossing.write_binary_TRELLIS_FF_Q_1.Q
   routing  0.80  1.25 Net core.video[0].capture.crossing.write_binary[1] (8,43) -> (8,41)
                         Sink core.video[0].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z.D
     logic  0.21  1.46 Source core.video[0].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z.F
   routing  0.53  1.99 Net core.video[0].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D[2] (8,41) -> (8,41)
                         Sink core.video[0].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_D_LUT4_Z_D_LUT4_Z.D
     logic  0.21  2.20 Source core.video[0].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_D_LUT4_Z_D_LUT4_Z.F
   routing  0.50  2.70 Net core.video[0].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_D_LUT4_Z_D[3] (8,41) -> (8,44)
                         Sink core.video[0].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_D_LUT4_Z.D
     logic  0.21  2.91 Source core.video[0].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_D_LUT4_Z.F
   routing  0.44  3.35 Net core.video[0].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_D[3] (8,44) -> (8,44)
                         Sink core.video[0].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z.D
     logic  0.21  3.55 Source core.video[0].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z.F
   routing  0.36  3.92 Net core.video[0].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q[2] (8,44) -> (8,44)
                         Sink core.video[0].capture.front.lost_now_LUT4_Z_D_LUT4_Z.D
     logic  0.21  4.12 Source core.video[0].capture.front.lost_now_LUT4_Z_D_LUT4_Z.F
   routing  0.72  4.85 Net core.video[0].capture.front.lost_now_LUT4_Z_C[1] (8,44) -> (6,38)
                         Sink core.video[0].capture.front.next_beat_LUT4_Z_3.D
     logic  0.21  5.05 Source core.video[0].capture.front.next_beat_LUT4_Z_3.F
   routing  0.95  6.00 Net core.video[0].capture.front.lost_now_LUT4_C_Z_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_DI[2] (6,38) -> (7,43)
                         Sink core.video[0].capture.front.lost_now_LUT4_C.D
     logic  0.21  6.21 Source core.video[0].capture.front.lost_now_LUT4_C.F
   routing  0.34  6.55 Net core.video[0].capture.front.lost_now_LUT4_C_Z (7,43) -> (7,43)
                         Sink core.video[0].capture.front.lost_now_LUT4_C_Z_TRELLIS_FF_CE.CE
     setup  0.00  6.55 Source core.video[0].capture.front.lost_now_LUT4_C_Z_TRELLIS_FF_CE.CE
1.92 ns logic, 4.64 ns routing

Critical path report for clock '$glbnet$core_clock' (posedge -> posedge):
      type curr  total name
  clk-to-q  0.46  0.46 Source core.control.width_TRELLIS_FF_Q_8.Q
   routing  3.51  3.97 Net core.width[0] (82,47) -> (19,47)
                         Sink core.video[0].capture.i2c.command_nack_LUT4_A_B_CCU2C_B1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_D_C_LUT4_B_D_LUT4_Z_C_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S0_CCU2C_S0_S1_CCU2C_S1_S0_CCU2C_S0_CIN_CCU2C_COUT_CIN_CCU2C_COUT$CCU2_COMB0.A
     logic  0.40  4.37 Source core.video[0].capture.i2c.command_nack_LUT4_A_B_CCU2C_B1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_D_C_LUT4_B_D_LUT4_Z_C_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S0_CCU2C_S0_S1_CCU2C_S1_S0_CCU2C_S0_CIN_CCU2C_COUT_CIN_CCU2C_COUT$CCU2_COMB0.FCO
   routing  0.00  4.37 Net core.video[0].capture.i2c.command_nack_LUT4_A_B_CCU2C_B1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_D_C_LUT4_B_D_LUT4_Z_C_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S0_CCU2C_S0_S1_CCU2C_S1_S0_CCU2C_S0_CIN_CCU2C_COUT_CIN_CCU2C_COUT$CCU2_FCI_INT (19,47) -> (19,47)
                         Sink core.video[0].capture.i2c.command_nack_LUT4_A_B_CCU2C_B1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_D_C_LUT4_B_D_LUT4_Z_C_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S0_CCU2C_S0_S1_CCU2C_S1_S0_CCU2C_S0_CIN_CCU2C_COUT_CIN_CCU2C_COUT$CCU2_COMB1.FCI
     logic  0.00  4.37 Source core.video[0].capture.i2c.command_nack_LUT4_A_B_CCU2C_B1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_D_C_LUT4_B_D_LUT4_Z_C_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S0_CCU2C_S0_S1_CCU2C_S1_S0_CCU2C_S0_CIN_CCU2C_COUT_CIN_CCU2C_COUT$CCU2_COMB1.FCO
   routing  0.00  4.37 Net core.video[0].capture.i2c.command_nack_LUT4_A_B_CCU2C_B1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_D_C_LUT4_B_D_LUT4_Z_C_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S0_CCU2C_S0_S1_CCU2C_S1_S0_CCU2C_S0_CIN_CCU2C_COUT_CIN (19,47) -> (19,47)
                         Sink core.video[0].capture.i2c.command_nack_LUT4_A_B_CCU2C_B1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_D_C_LUT4_B_D_LUT4_Z_C_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S0_CCU2C_S0_S1_CCU2C_S1_S0_CCU2C_S0_CIN_CCU2C_COUT$CCU2_COMB0.FCI
     logic  0.06  4.43 Source core.video[0].capture.i2c.command_nack_LUT4_A_B_CCU2C_B1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_D_C_LUT4_B_D_LUT4_Z_C_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S0_CCU2C_S0_S1_CCU2C_S1_S0_CCU2C_S0_CIN_CCU2C_COUT$CCU2_COMB0.FCO
   routing  0.00  4.43 Net core.video[0].capture.i2c.command_nack_LUT4_A_B_CCU2C_B1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_D_C_LUT4_B_D_LUT4_Z_C_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S0_CCU2C_S0_S1_CCU2C_S1_S0_CCU2C_S0_CIN_CCU2C_COUT$CCU2_FCI_INT (19,47) -> (19,47)
                         Sink core.video[0].capture.i2c.command_nack_LUT4_A_B_CCU2C_B1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_D_C_LUT4_B_D_LUT4_Z_C_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S0_CCU2C_S0_S1_CCU2C_S1_S0_CCU2C_S0_CIN_CCU2C_COUT$CCU2_COMB1.FCI
     logic  0.00  4.43 Source core.video[0].capture.i2c.command_nack_LUT4_A_B_CCU2C_B1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_D_C_LUT4_B_D_LUT4_Z_C_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S0_CCU2C_S0_S1_CCU2C_S1_S0_CCU2C_S0_CIN_CCU2C_COUT$CCU2_COMB1.FCO
   routing  0.00  4.43 Net core.video[0].capture.i2c.command_nack_LUT4_A_B_CCU2C_B1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_D_C_LUT4_B_D_LUT4_Z_C_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S0_CCU2C_S0_S1_CCU2C_S1_S0_CCU2C_S0_CIN (19,47) -> (19,47)
                         Sink core.video[0].capture.i2c.command_nack_LUT4_A_B_CCU2C_B1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_D_C_LUT4_B_D_LUT4_Z_C_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S0_CCU2C_S0_S1_CCU2C_S1_S0_CCU2C_S0$CCU2_COMB0.FCI
     logic  0.06  4.50 Source core.video[0].capture.i2c.command_nack_LUT4_A_B_CCU2C_B1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_D_C_LUT4_B_D_LUT4_Z_C_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S0_CCU2C_S0_S1_CCU2C_S1_S0_CCU2C_S0$CCU2_COMB0.FCO
   routing  0.00  4.50 Net core.video[0].capture.i2c.command_nack_LUT4_A_B_CCU2C_B1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_D_C_LUT4_B_D_LUT4_Z_C_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S0_CCU2C_S0_S1_CCU2C_S1_S0_CCU2C_S0$CCU2_FCI_INT (19,47) -> (19,47)
                         Sink core.video[0].capture.i2c.command_nack_LUT4_A_B_CCU2C_B1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_D_C_LUT4_B_D_LUT4_Z_C_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S0_CCU2C_S0_S1_CCU2C_S1_S0_CCU2C_S0$CCU2_COMB1.FCI
     logic  0.00  4.50 Source core.video[0].capture.i2c.command_nack_LUT4_A_B_CCU2C_B1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_D_C_LUT4_B_D_LUT4_Z_C_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S0_CCU2C_S0_S1_CCU2C_S1_S0_CCU2C_S0$CCU2_COMB1.FCO
   routing  0.00  4.50 Net core.video[0].capture.i2c.command_nack_LUT4_A_B_CCU2C_B1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_D_C_LUT4_B_D_LUT4_Z_C_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S0_CCU2C_S0_S1_CCU2C_S1_S0_CCU2C_S0_COUT (19,47) -> (20,47)
                         Sink core.video[0].capture.i2c.command_nack_LUT4_A_B_CCU2C_B1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_D_C_LUT4_B_D_LUT4_Z_C_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S0_CCU2C_S0_S1_CCU2C_S1$CCU2_COMB0.FCI
     logic  0.38  4.88 Source core.video[0].capture.i2c.command_nack_LUT4_A_B_CCU2C_B1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_D_C_LUT4_B_D_LUT4_Z_C_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S0_CCU2C_S0_S1_CCU2C_S1$CCU2_COMB0.F
   routing  0.88  5.76 Net core.engines[0].engine_unit.manager_point_x_LUT4_Z_19_B_LUT4_B_Z_CCU2C_S0_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_D_Z_LUT4_Z_1_D_LUT4_Z_1_D_LUT4_Z_D[0] (20,47) -> (19,45)
                         Sink core.video[0].capture.i2c.command_nack_LUT4_A_B_CCU2C_B1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_D_C_LUT4_B_D_LUT4_Z_C_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S0_CCU2C_S0_S1_CCU2C_S1_S0_CCU2C_S0_CIN_CCU2C_COUT_S1_LUT4_Z.B
     logic  0.21  5.97 Source core.video[0].capture.i2c.command_nack_LUT4_A_B_CCU2C_B1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_D_C_LUT4_B_D_LUT4_Z_C_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S0_CCU2C_S0_S1_CCU2C_S1_S0_CCU2C_S0_CIN_CCU2C_COUT_S1_LUT4_Z.F
   routing  0.98  6.95 Net core.video[0].capture.i2c.command_nack_LUT4_A_B_CCU2C_B1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_D_C_LUT4_B_D_LUT4_Z_C_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S0_CCU2C_S0_S1_CCU2C_S1_S0_CCU2C_S0_CIN_CCU2C_COUT_S1[3] (19,45) -> (16,45)
                         Sink core.video[0].capture.i2c.command_nack_LUT4_A_B_CCU2C_B1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_D_C_LUT4_B_D_LUT4_Z_C_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S0_CCU2C_S0_S1_CCU2C_S1_S0_CCU2C_S0_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S1_LUT4_C_Z_LUT4_Z.D
     logic  0.21  7.16 Source core.video[0].capture.i2c.command_nack_LUT4_A_B_CCU2C_B1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_D_C_LUT4_B_D_LUT4_Z_C_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S0_CCU2C_S0_S1_CCU2C_S1_S0_CCU2C_S0_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S1_LUT4_C_Z_LUT4_Z.F
   routing  0.19  7.34 Net core.video[0].capture.i2c.command_nack_LUT4_A_B_CCU2C_B1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_D_C_LUT4_B_D_LUT4_Z_C_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S0_CCU2C_S0_S1_CCU2C_S1_S0_CCU2C_S0_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S1_LUT4_C_Z[3] (16,45) -> (16,45)
                         Sink core.video[0].capture.i2c.command_nack_LUT4_A_B_CCU2C_B1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_D_C_LUT4_B_D_LUT4_Z_C_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S0_CCU2C_S0_S1_CCU2C_S1_S0_CCU2C_S0_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S1_LUT4_C_Z_LUT4_D.D
     logic  0.21  7.55 Source core.video[0].capture.i2c.command_nack_LUT4_A_B_CCU2C_B1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_D_C_LUT4_B_D_LUT4_Z_C_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S0_CCU2C_S0_S1_CCU2C_S1_S0_CCU2C_S0_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S1_LUT4_C_Z_LUT4_D.F
   routing  1.46  9.01 Net core.video[0].capture.i2c.command_nack_LUT4_A_B_CCU2C_B1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_D_C_LUT4_B_D_LUT4_Z_C_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S0_CCU2C_S0_S1_CCU2C_S1_S0_CCU2C_S0_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S1_LUT4_C_Z_LUT4_D_Z[2] (16,45) -> (5,40)
                         Sink core.video[0].capture.i2c.command_nack_LUT4_A_B_CCU2C_B1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_D_C_LUT4_B_D_LUT4_Z.D
     logic  0.21  9.22 Source core.video[0].capture.i2c.command_nack_LUT4_A_B_CCU2C_B1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_D_C_LUT4_B_D_LUT4_Z.F
   routing  0.38  9.59 Net core.video[0].capture.i2c.command_nack_LUT4_A_B_CCU2C_B1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_D_C_LUT4_B_D[1] (5,40) -> (5,40)
                         Sink core.video[0].capture.i2c.command_nack_LUT4_A_B_CCU2C_B1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_D_C_LUT4_B.D
     logic  0.21  9.80 Source core.video[0].capture.i2c.command_nack_LUT4_A_B_CCU2C_B1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_D_C_LUT4_B.F
   routing  0.19  9.99 Net core.video[0].capture.i2c.command_nack_LUT4_A_B_CCU2C_B1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_D_C_LUT4_B_Z[3] (5,40) -> (5,40)
                         Sink core.video[0].capture.pipeline.abort_reason_LUT4_Z_B_LUT4_Z.D
     logic  0.21  10.20 Source core.video[0].capture.pipeline.abort_reason_LUT4_Z_B_LUT4_Z.F
   routing  0.37  10.57 Net core.video[0].capture.pipeline.abort_reason_LUT4_Z_B[3] (5,40) -> (5,40)
                         Sink core.video[0].capture.pipeline.pixel_last_LUT4_B_D_LUT4_Z_D_LUT4_Z.D
     logic  0.21  10.78 Source core.video[0].capture.pipeline.pixel_last_LUT4_B_D_LUT4_Z_D_LUT4_Z.F
   routing  5.34  16.12 Net core.video[0].capture.pipeline.pixel_last_LUT4_B_D_LUT4_Z_D[1] (5,40) -> (99,55)
                         Sink core.video[0].capture.pipeline.pixel_last_LUT4_B_D_LUT4_Z_D_LUT4_D.D
     logic  0.21  16.33 Source core.video[0].capture.pipeline.pixel_last_LUT4_B_D_LUT4_Z_D_LUT4_D.F
   routing  1.58  17.91 Net core.video[0].capture.pipeline.pixel_last_LUT4_B_D_LUT4_Z_D_LUT4_D_Z (99,55) -> (109,50)
                         Sink core.video[0].builder.pixel_frame_tag_LUT4_Z_43_D_TRELLIS_FF_Q_1.CE
     setup  0.00  17.91 Source core.video[0].builder.pixel_frame_tag_LUT4_Z_43_D_TRELLIS_FF_Q_1.CE
3.04 ns logic, 14.87 ns routing
```

## af4effd, router2, seed 3

```
Max frequency for clock              '$glbnet$sdram_clock_internal': 105.44 MHz (PASS at 100.00 MHz)
Max frequency for clock           '$glbnet$usb_clock$TRELLIS_IO_IN': 107.17 MHz (PASS at 60.00 MHz)
Max frequency for clock '$glbnet$camera1_pixel_clock$TRELLIS_IO_IN': 159.72 MHz (PASS at 36.00 MHz)
Max frequency for clock '$glbnet$camera0_pixel_clock$TRELLIS_IO_IN': 127.78 MHz (PASS at 36.00 MHz)
Max frequency for clock                        '$glbnet$core_clock': 53.13 MHz (PASS at 50.00 MHz)
Max delay <async>                                           -> posedge $glbnet$camera0_pixel_clock$TRELLIS_IO_IN: 6.79 ns
Max delay <async>                                           -> posedge $glbnet$camera1_pixel_clock$TRELLIS_IO_IN: 6.74 ns
Max delay <async>                                           -> posedge $glbnet$core_clock                       : 5.69 ns
Max delay <async>                                           -> posedge $glbnet$sdram_clock_internal             : 2.41 ns
Max delay <async>                                           -> posedge $glbnet$usb_clock$TRELLIS_IO_IN          : 3.13 ns
Max delay posedge $glbnet$camera0_pixel_clock$TRELLIS_IO_IN -> posedge $glbnet$core_clock                       : 2.17 ns
Max delay posedge $glbnet$camera1_pixel_clock$TRELLIS_IO_IN -> posedge $glbnet$core_clock                       : 2.39 ns
Max delay posedge $glbnet$core_clock                        -> <async>                                          : 6.86 ns
Max delay posedge $glbnet$core_clock                        -> posedge $glbnet$camera0_pixel_clock$TRELLIS_IO_IN: 3.17 ns
Max delay posedge $glbnet$core_clock                        -> posedge $glbnet$camera1_pixel_clock$TRELLIS_IO_IN: 2.56 ns
Max delay posedge $glbnet$core_clock                        -> posedge $glbnet$sdram_clock_internal             : 11.26 ns
Max delay posedge $glbnet$core_clock                        -> posedge $glbnet$usb_clock$TRELLIS_IO_IN          : 2.22 ns
Max delay posedge $glbnet$sdram_clock_internal              -> posedge $glbnet$core_clock                       : 2.22 ns
Max delay posedge $glbnet$usb_clock$TRELLIS_IO_IN           -> posedge $glbnet$core_clock                       : 2.10 ns

Critical path report for clock '$glbnet$sdram_clock_internal' (posedge -> posedge):
      type curr  total name
  clk-to-q  0.46  0.46 Source pyramid.controller.next_TRELLIS_FF_Q_10.Q
   routing  1.06  1.52 Net pyramid.controller.advance_LUT4_Z_C_LUT4_C_Z_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_DI_LUT4_Z_D[2] (121,85) -> (122,86)
                         Sink pyramid.controller.next_hit_now_TRELLIS_FF_DI_Q_LUT4_Z_1.D
     logic  0.21  1.73 Source pyramid.controller.next_hit_now_TRELLIS_FF_DI_Q_LUT4_Z_1.F
   routing  0.76  2.49 Net pyramid.controller.next_hit_now_TRELLIS_FF_DI_Q[2] (122,86) -> (122,84)
                         Sink pyramid.controller.next_hit_now_TRELLIS_FF_DI_Q_LUT4_D.C
     logic  0.21  2.69 Source pyramid.controller.next_hit_now_TRELLIS_FF_DI_Q_LUT4_D.F
   routing  0.04  2.73 Net pyramid.controller.next_hit_now_TRELLIS_FF_DI_Q_LUT4_D_Z[3] (122,84) -> (122,84)
                         Sink pyramid.controller.advance_LUT4_Z_C_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_Z.D
     logic  0.21  2.94 Source pyramid.controller.advance_LUT4_Z_C_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_Z.F
   routing  0.54  3.48 Net pyramid.controller.advance_LUT4_Z_C_LUT4_C_Z_TRELLIS_FF_DI_Q[2] (122,84) -> (122,84)
                         Sink pyramid.controller.advance_LUT4_Z_C_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_D.D
     logic  0.21  3.69 Source pyramid.controller.advance_LUT4_Z_C_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_D.F
   routing  0.66  4.35 Net pyramid.controller.advance_LUT4_Z_C_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_D_Z[1] (122,84) -> (122,85)
                         Sink pyramid.controller.advance_LUT4_Z_C_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_D_Z_LUT4_D.D
     logic  0.21  4.55 Source pyramid.controller.advance_LUT4_Z_C_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_D_Z_LUT4_D.F
   routing  0.62  5.17 Net pyramid.controller.advance_LUT4_Z_C_LUT4_C_Z_TRELLIS_FF_DI_Q_LUT4_D_Z_LUT4_D_Z[2] (122,85) -> (122,85)
                         Sink pyramid.controller.advance_TRELLIS_FF_CE_Q_LUT4_Z.D
     logic  0.21  5.38 Source pyramid.controller.advance_TRELLIS_FF_CE_Q_LUT4_Z.F
   routing  0.57  5.95 Net pyramid.controller.advance_TRELLIS_FF_CE_Q[3] (122,85) -> (122,85)
                         Sink pyramid.controller.issue_refused_LUT4_Z_C_LUT4_Z_C_LUT4_C_1_Z_LUT4_D_Z_LUT4_C_Z_LUT4_D_Z_LUT4_Z.D
     logic  0.21  6.16 Source pyramid.controller.issue_refused_LUT4_Z_C_LUT4_Z_C_LUT4_C_1_Z_LUT4_D_Z_LUT4_C_Z_LUT4_D_Z_LUT4_Z.F
   routing  0.66  6.82 Net pyramid.controller.issue_refused_LUT4_Z_C_LUT4_Z_C_LUT4_C_1_Z_LUT4_D_Z_LUT4_C_Z_LUT4_D_Z[1] (122,85) -> (123,87)
                         Sink pyramid.controller.activate_banks_LUT4_Z_1.D
     logic  0.21  7.03 Source pyramid.controller.activate_banks_LUT4_Z_1.F
   routing  2.45  9.48 Net pyramid.controller.activate_banks[3] (123,87) -> (122,85)
                         Sink pyramid.controller.target_row_LUT4_Z_7_B_LUT4_Z_D_LUT4_Z_B_TRELLIS_FF_Q.CE
     setup  0.00  9.48 Source pyramid.controller.target_row_LUT4_Z_7_B_LUT4_Z_D_LUT4_Z_B_TRELLIS_FF_Q.CE
2.12 ns logic, 7.36 ns routing

Critical path report for clock '$glbnet$usb_clock$TRELLIS_IO_IN' (posedge -> posedge):
      type curr  total name
  clk-to-q  5.05  5.05 Source core.host.transmit_fifo.storage.memory.0.0.DOB6
   routing  4.28  9.33 Net core.host.usb_transmit_data[6] (64,70) -> (76,29)
                         Sink usb_data_pads.d_LUT4_Z_1_C_TRELLIS_FF_Q.M
     setup  0.00  9.33 Source usb_data_pads.d_LUT4_Z_1_C_TRELLIS_FF_Q.M
5.05 ns logic, 4.28 ns routing

Critical path report for clock '$glbnet$camera1_pixel_clock$TRELLIS_IO_IN' (posedge -> posedge):
      type curr  total name
  clk-to-q  0.46  0.46 Source core.video[1].capture.crossing.write_binary_TRELLIS_FF_Q.Q
   routing  0.78  1.24 Net core.video[1].capture.crossing.write_binary[1] (4,69) -> (5,69)
                         Sink core.video[1].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_1_D_LUT4_Z_1_D_LUT4_Z_D_LUT4_Z.D
     logic  0.21  1.45 Source core.video[1].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_1_D_LUT4_Z_1_D_LUT4_Z_D_LUT4_Z.F
   routing  0.19  1.64 Net core.video[1].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_1_D_LUT4_Z_1_D_LUT4_Z_D[2] (5,69) -> (5,69)
                         Sink core.video[1].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_1_D_LUT4_Z_1_D_LUT4_Z.D
     logic  0.21  1.85 Source core.video[1].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_1_D_LUT4_Z_1_D_LUT4_Z.F
   routing  0.44  2.28 Net core.video[1].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_1_D_LUT4_Z_1_D[3] (5,69) -> (5,69)
                         Sink core.video[1].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_1_D_LUT4_Z_1.D
     logic  0.21  2.49 Source core.video[1].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_1_D_LUT4_Z_1.F
   routing  0.36  2.85 Net core.video[1].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_1_D[3] (5,69) -> (5,69)
                         Sink core.video[1].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_1.D
     logic  0.21  3.06 Source core.video[1].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_1.F
   routing  0.59  3.65 Net core.video[1].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q[2] (5,69) -> (3,69)
                         Sink core.video[1].capture.front.lost_now_LUT4_Z_D_LUT4_Z_1.D
     logic  0.21  3.86 Source core.video[1].capture.front.lost_now_LUT4_Z_D_LUT4_Z_1.F
   routing  1.03  4.89 Net core.video[1].capture.front.lost_now_LUT4_Z_C[1] (3,69) -> (2,67)
                         Sink core.video[1].capture.front.next_beat_LUT4_Z_1.D
     logic  0.21  5.10 Source core.video[1].capture.front.next_beat_LUT4_Z_1.F
   routing  0.61  5.71 Net core.video[1].capture.front.lost_now_LUT4_C_Z_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_DI[2] (2,67) -> (2,68)
                         Sink core.video[1].capture.front.lost_now_LUT4_C.D
     logic  0.21  5.91 Source core.video[1].capture.front.lost_now_LUT4_C.F
   routing  0.35  6.26 Net core.video[1].capture.front.lost_now_LUT4_C_Z (2,68) -> (2,68)
                         Sink core.video[1].capture.front.lost_now_LUT4_C_Z_TRELLIS_FF_CE.CE
     setup  0.00  6.26 Source core.video[1].capture.front.lost_now_LUT4_C_Z_TRELLIS_FF_CE.CE
1.92 ns logic, 4.34 ns routing

Critical path report for clock '$glbnet$camera0_pixel_clock$TRELLIS_IO_IN' (posedge -> posedge):
      type curr  total name
  clk-to-q  0.46  0.46 Source core.video[0].capture.crossing.write_binary_TRELLIS_FF_Q_1.Q
   routing  1.35  1.81 Net core.video[0].capture.crossing.write_binary[1] (8,69) -> (8,71)
                         Sink core.video[0].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z.D
     logic  0.21  2.02 Source core.video[0].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D_LUT4_Z.F
   routing  0.19  2.20 Net core.video[0].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_D_LUT4_Z_D_LUT4_Z_D[2] (8,71) -> (8,71)
                         Sink core.video[0].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_D_LUT4_Z_D_LUT4_Z.D
     logic  0.21  2.41 Source core.video[0].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_D_LUT4_Z_D_LUT4_Z.F
   routing  0.84  3.25 Net core.video[0].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_D_LUT4_Z_D[3] (8,71) -> (7,69)
                         Sink core.video[0].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_D_LUT4_Z.D
     logic  0.21  3.46 Source core.video[0].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_D_LUT4_Z.F
   routing  0.53  3.99 Net core.video[0].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_D[3] (7,69) -> (7,69)
                         Sink core.video[0].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z.D
     logic  0.21  4.20 Source core.video[0].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z.F
   routing  0.37  4.57 Net core.video[0].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q[2] (7,69) -> (7,69)
                         Sink core.video[0].capture.front.lost_now_LUT4_Z_D_LUT4_Z.D
     logic  0.21  4.78 Source core.video[0].capture.front.lost_now_LUT4_Z_D_LUT4_Z.F
   routing  1.28  6.06 Net core.video[0].capture.front.lost_now_LUT4_Z_C[1] (7,69) -> (6,65)
                         Sink core.video[0].capture.front.lost_now_LUT4_Z.D
     logic  0.21  6.27 Source core.video[0].capture.front.lost_now_LUT4_Z.F
   routing  0.78  7.05 Net core.video[0].capture.front.lost_now (6,65) -> (6,66)
                         Sink core.video[0].capture.front.lost_now_LUT4_C.C
     logic  0.21  7.25 Source core.video[0].capture.front.lost_now_LUT4_C.F
   routing  0.57  7.83 Net core.video[0].capture.front.lost_now_LUT4_C_Z (6,66) -> (6,65)
                         Sink core.video[0].capture.front.lost_now_LUT4_C_Z_TRELLIS_FF_CE.CE
     setup  0.00  7.83 Source core.video[0].capture.front.lost_now_LUT4_C_Z_TRELLIS_FF_CE.CE
1.92 ns logic, 5.91 ns routing

Critical path report for clock '$glbnet$core_clock' (posedge -> posedge):
      type curr  total name
  clk-to-q  0.46  0.46 Source core.engines[3].engine_unit.trace_sender.entries.write_enable_LUT4_Z_C_LUT4_D_Z_LUT4_D_Z_TRELLIS_FF_DI.Q
   routing  0.81  1.27 Net core.engines[3].engine_unit.trace_sender.entries.write_enable_LUT4_Z_C_LUT4_D_Z_LUT4_D_1_Z[0] (75,11) -> (75,11)
                         Sink core.engines[3].engine_unit.trace_sender.entries.write_enable_LUT4_Z_C_LUT4_D_C_LUT4_C_Z_LUT4_D_Z_TRELLIS_FF_CE_Q_LUT4_Z.D
     logic  0.21  1.48 Source core.engines[3].engine_unit.trace_sender.entries.write_enable_LUT4_Z_C_LUT4_D_C_LUT4_C_Z_LUT4_D_Z_TRELLIS_FF_CE_Q_LUT4_Z.F
   routing  0.04  1.52 Net core.engines[3].engine_unit.trace_sender.entries.write_enable_LUT4_Z_C_LUT4_D_C_LUT4_C_Z_LUT4_D_Z_TRELLIS_FF_CE_Q[1] (75,11) -> (75,11)
                         Sink core.engines[2].engine_unit.record_sender.start_LUT4_Z_D_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_Q_1_CE_LUT4_Z_B_LUT4_C_Z_TRELLIS_FF_Q_DI_LUT4_Z_1_B_LUT4_B_Z_TRELLIS_FF_CE_Q_LUT4_Z.D
     logic  0.21  1.73 Source core.engines[2].engine_unit.record_sender.start_LUT4_Z_D_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_Q_1_CE_LUT4_Z_B_LUT4_C_Z_TRELLIS_FF_Q_DI_LUT4_Z_1_B_LUT4_B_Z_TRELLIS_FF_CE_Q_LUT4_Z.F
   routing  1.68  3.40 Net core.engines[2].engine_unit.record_sender.start_LUT4_Z_D_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_Q_1_CE_LUT4_Z_B_LUT4_C_Z_TRELLIS_FF_Q_DI_LUT4_Z_1_B_LUT4_B_Z_TRELLIS_FF_CE_Q[2] (75,11) -> (87,18)
                         Sink core.engines[3].engine_unit.record_sender.start_LUT4_Z_D_LUT4_Z_D_LUT4_D_Z_LUT4_Z_D_LUT4_Z.D
     logic  0.21  3.61 Source core.engines[3].engine_unit.record_sender.start_LUT4_Z_D_LUT4_Z_D_LUT4_D_Z_LUT4_Z_D_LUT4_Z.F
   routing  0.85  4.47 Net core.engines[3].engine_unit.record_sender.start_LUT4_Z_D_LUT4_Z_D_LUT4_D_Z_LUT4_Z_D[2] (87,18) -> (87,21)
                         Sink core.engines[3].engine_unit.record_sender.start_LUT4_Z_D_LUT4_Z_D_LUT4_D_Z_LUT4_Z.D
     logic  0.21  4.68 Source core.engines[3].engine_unit.record_sender.start_LUT4_Z_D_LUT4_Z_D_LUT4_D_Z_LUT4_Z.F
   routing  1.96  6.63 Net core.engines[2].engine_unit.record_sender.start_LUT4_Z_D_LUT4_Z_D_LUT4_D_Z_TRELLIS_FF_Q_1_CE_LUT4_Z_B_LUT4_C_Z_TRELLIS_FF_Q_DI_LUT4_Z_1_B_TRELLIS_FF_Q_DI_LUT4_Z_D[3] (87,21) -> (82,40)
                         Sink core.engines[3].engine_gate.enable_LUT4_Z.D
     logic  0.21  6.84 Source core.engines[3].engine_gate.enable_LUT4_Z.F
   routing  3.09  9.93 Net core.engine_clock_enable[3] (82,40) -> (79,15)
                         Sink core.engines[3].engine_unit.idle_context_LUT4_Z_D_LUT4_A_D_LUT4_Z.D
     logic  0.21  10.13 Source core.engines[3].engine_unit.idle_context_LUT4_Z_D_LUT4_A_D_LUT4_Z.F
   routing  1.24  11.38 Net core.engines[3].engine_unit.idle_context_LUT4_Z_D_LUT4_A_D[1] (79,15) -> (79,30)
                         Sink core.engines[3].engine_unit.manager_point_x_LUT4_Z_23_C_LUT4_Z_B_LUT4_B_1_Z_LUT4_Z_C_CCU2C_A0_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S1_LUT4_Z.D
     logic  0.21  11.58 Source core.engines[3].engine_unit.manager_point_x_LUT4_Z_23_C_LUT4_Z_B_LUT4_B_1_Z_LUT4_Z_C_CCU2C_A0_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S1_LUT4_Z.F
   routing  2.24  13.83 Net core.engines[3].engine_unit.manager_point_x_LUT4_Z_23_C_LUT4_Z_B_LUT4_B_1_Z_LUT4_Z_C_CCU2C_A0_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S0[2] (79,30) -> (88,20)
                         Sink core.engines[3].engine_unit.inverse_memory.read_enable_LUT4_Z_B_LUT4_Z_D_LUT4_C.D
     logic  0.21  14.03 Source core.engines[3].engine_unit.inverse_memory.read_enable_LUT4_Z_B_LUT4_Z_D_LUT4_C.F
   routing  0.62  14.65 Net core.engines[3].engine_unit.inverse_memory.read_enable_LUT4_Z_B_LUT4_Z_D_LUT4_C_Z[1] (88,20) -> (88,20)
                         Sink core.engines[3].engine_unit.context_level[0]_TRELLIS_FF_Q_CE_LUT4_Z.D
     logic  0.21  14.86 Source core.engines[3].engine_unit.context_level[0]_TRELLIS_FF_Q_CE_LUT4_Z.F
   routing  1.47  16.33 Net core.engines[3].engine_unit.context_level[0]_TRELLIS_FF_Q_CE[1] (88,20) -> (80,32)
                         Sink core.engines[3].engine_unit.context_level[0]_TRELLIS_FF_Q_CE_LUT4_D.D
     logic  0.21  16.54 Source core.engines[3].engine_unit.context_level[0]_TRELLIS_FF_Q_CE_LUT4_D.F
   routing  2.28  18.82 Net core.engines[3].engine_unit.context_level[0]_TRELLIS_FF_Q_CE_LUT4_D_Z (80,32) -> (73,32)
                         Sink core.engines[3].engine_unit.context_q_x[0]_TRELLIS_FF_Q_4.CE
     setup  0.00  18.82 Source core.engines[3].engine_unit.context_q_x[0]_TRELLIS_FF_Q_4.CE
2.54 ns logic, 16.28 ns routing
```

## 98cf01a, router1, seed 2

```
Max frequency for clock              '$glbnet$sdram_clock_internal': 116.51 MHz (PASS at 100.00 MHz)
Max frequency for clock           '$glbnet$usb_clock$TRELLIS_IO_IN': 159.97 MHz (PASS at 60.00 MHz)
Max frequency for clock '$glbnet$camera1_pixel_clock$TRELLIS_IO_IN': 170.36 MHz (PASS at 36.00 MHz)
Max frequency for clock '$glbnet$camera0_pixel_clock$TRELLIS_IO_IN': 190.73 MHz (PASS at 36.00 MHz)
Max frequency for clock                        '$glbnet$core_clock': 59.78 MHz (PASS at 50.00 MHz)
Max delay <async>                                           -> posedge $glbnet$camera0_pixel_clock$TRELLIS_IO_IN: 8.52 ns
Max delay <async>                                           -> posedge $glbnet$camera1_pixel_clock$TRELLIS_IO_IN: 8.46 ns
Max delay <async>                                           -> posedge $glbnet$core_clock                       : 3.96 ns
Max delay <async>                                           -> posedge $glbnet$sdram_clock_internal             : 4.60 ns
Max delay <async>                                           -> posedge $glbnet$usb_clock$TRELLIS_IO_IN          : 4.27 ns
Max delay posedge $glbnet$camera0_pixel_clock$TRELLIS_IO_IN -> posedge $glbnet$core_clock                       : 2.32 ns
Max delay posedge $glbnet$camera1_pixel_clock$TRELLIS_IO_IN -> posedge $glbnet$core_clock                       : 2.20 ns
Max delay posedge $glbnet$core_clock                        -> <async>                                          : 3.33 ns
Max delay posedge $glbnet$core_clock                        -> posedge $glbnet$camera0_pixel_clock$TRELLIS_IO_IN: 2.57 ns
Max delay posedge $glbnet$core_clock                        -> posedge $glbnet$camera1_pixel_clock$TRELLIS_IO_IN: 2.41 ns
Max delay posedge $glbnet$core_clock                        -> posedge $glbnet$sdram_clock_internal             : 7.48 ns
Max delay posedge $glbnet$core_clock                        -> posedge $glbnet$usb_clock$TRELLIS_IO_IN          : 2.64 ns
Max delay posedge $glbnet$sdram_clock_internal              -> posedge $glbnet$core_clock                       : 2.22 ns
Max delay posedge $glbnet$usb_clock$TRELLIS_IO_IN           -> posedge $glbnet$core_clock                       : 2.00 ns

Critical path report for clock '$glbnet$sdram_clock_internal' (posedge -> posedge):
      type curr  total name
  clk-to-q  0.46  0.46 Source pyramid.controller.phy_command_TRELLIS_FF_Q_DI_LUT4_Z_A_LUT4_C_Z_LUT4_Z_A_CCU2C_B1_S0_LUT4_D_Z_LUT4_Z_11_C_LUT4_Z_D_TRELLIS_FF_Q_1.Q
   routing  0.71  1.17 Net pyramid.controller.phy_command_TRELLIS_FF_Q_DI_LUT4_Z_A_LUT4_C_Z_LUT4_Z_A_CCU2C_B1_S0_LUT4_D_Z_LUT4_Z_11_C_LUT4_Z_D[0] (120,56) -> (120,56)
                         Sink pyramid.controller.phy_command_TRELLIS_FF_Q_DI_LUT4_Z_A_LUT4_C_Z_LUT4_Z_A_CCU2C_B1_S0_LUT4_D_Z_LUT4_Z_11_C_LUT4_Z.B
     logic  0.21  1.38 Source pyramid.controller.phy_command_TRELLIS_FF_Q_DI_LUT4_Z_A_LUT4_C_Z_LUT4_Z_A_CCU2C_B1_S0_LUT4_D_Z_LUT4_Z_11_C_LUT4_Z.F
   routing  0.54  1.92 Net pyramid.controller.phy_command_TRELLIS_FF_Q_DI_LUT4_Z_A_LUT4_C_Z_LUT4_Z_A_CCU2C_B1_S0_LUT4_D_Z_LUT4_Z_11_C[2] (120,56) -> (120,56)
                         Sink pyramid.command_fifo.read_valid_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_1_Q_LUT4_A_Z_TRELLIS_FF_DI_Q_LUT4_Z.D
     logic  0.21  2.13 Source pyramid.command_fifo.read_valid_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_1_Q_LUT4_A_Z_TRELLIS_FF_DI_Q_LUT4_Z.F
   routing  0.97  3.10 Net pyramid.command_fifo.read_valid_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_CE_TRELLIS_FF_CE_1_Q_LUT4_A_Z_TRELLIS_FF_DI_Q[3] (120,56) -> (120,62)
                         Sink pyramid.controller.target_row_LUT4_Z_4_B_LUT4_B_Z_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_Z.D
     logic  0.21  3.30 Source pyramid.controller.target_row_LUT4_Z_4_B_LUT4_B_Z_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_Z.F
   routing  0.04  3.34 Net pyramid.controller.target_row_LUT4_Z_4_B_LUT4_B_Z_LUT4_D_Z_TRELLIS_FF_DI_Q[3] (120,62) -> (120,62)
                         Sink pyramid.controller.target_row_LUT4_Z_4_B_LUT4_B_Z_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_D.D
     logic  0.21  3.55 Source pyramid.controller.target_row_LUT4_Z_4_B_LUT4_B_Z_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_D.F
   routing  0.63  4.18 Net pyramid.controller.target_row_LUT4_Z_4_B_LUT4_B_Z_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_D_Z[3] (120,62) -> (119,63)
                         Sink pyramid.controller.target_row_LUT4_Z_4_B_LUT4_B_Z_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_D_Z_LUT4_D.D
     logic  0.21  4.39 Source pyramid.controller.target_row_LUT4_Z_4_B_LUT4_B_Z_LUT4_D_Z_TRELLIS_FF_DI_Q_LUT4_D_Z_LUT4_D.F
   routing  0.38  4.77 Net pyramid.controller.next_hit_now_TRELLIS_FF_DI_Q_LUT4_Z_1_C_LUT4_D_Z_LUT4_D_Z_LUT4_A_1_B[3] (119,63) -> (119,63)
                         Sink pyramid.controller.next_hit_now_TRELLIS_FF_DI_Q_LUT4_Z_1_C_LUT4_D_Z_LUT4_D_Z_LUT4_A_1.D
     logic  0.21  4.98 Source pyramid.controller.next_hit_now_TRELLIS_FF_DI_Q_LUT4_Z_1_C_LUT4_D_Z_LUT4_D_Z_LUT4_A_1.F
   routing  0.62  5.59 Net pyramid.controller.next_hit_now_TRELLIS_FF_DI_Q_LUT4_Z_1_C_LUT4_D_Z_LUT4_D_Z_LUT4_A_1_Z[2] (119,63) -> (122,66)
                         Sink pyramid.controller.next_hit_now_TRELLIS_FF_DI_Q_LUT4_Z_1_C_LUT4_D_Z_LUT4_D_Z_LUT4_A_1_Z_LUT4_D.D
     logic  0.21  5.80 Source pyramid.controller.next_hit_now_TRELLIS_FF_DI_Q_LUT4_Z_1_C_LUT4_D_Z_LUT4_D_Z_LUT4_A_1_Z_LUT4_D.F
   routing  0.62  6.42 Net pyramid.controller.activate_banks_LUT4_Z_1_C[1] (122,66) -> (123,66)
                         Sink pyramid.controller.activate_banks_LUT4_Z_1.D
     logic  0.21  6.63 Source pyramid.controller.activate_banks_LUT4_Z_1.F
   routing  0.58  7.22 Net pyramid.controller.activate_banks[3] (123,66) -> (122,66)
                         Sink pyramid.controller.column_ready_next_LUT4_Z_D_LUT4_Z.D
     logic  0.21  7.42 Source pyramid.controller.column_ready_next_LUT4_Z_D_LUT4_Z.F
   routing  0.83  8.25 Net pyramid.controller.column_ready_next_LUT4_Z_D[3] (122,66) -> (120,65)
                         Sink pyramid.controller.activate_ready_next_LUT4_Z.D
     logic  0.21  8.46 Source pyramid.controller.activate_ready_next_LUT4_Z.F
   routing  0.12  8.58 Net pyramid.controller.activate_ready_next[3] (120,65) -> (120,65)
                         Sink pyramid.controller.next_hit_now_TRELLIS_FF_DI_Q_LUT4_Z_1_C_LUT4_D_Z_LUT4_D_Z_LUT4_A_1_B_LUT4_Z_C_LUT4_Z_D_TRELLIS_FF_Q_1.DI
     setup  0.00  8.58 Source pyramid.controller.next_hit_now_TRELLIS_FF_DI_Q_LUT4_Z_1_C_LUT4_D_Z_LUT4_D_Z_LUT4_A_1_B_LUT4_Z_C_LUT4_Z_D_TRELLIS_FF_Q_1.DI
2.54 ns logic, 6.04 ns routing

Critical path report for clock '$glbnet$usb_clock$TRELLIS_IO_IN' (posedge -> posedge):
      type curr  total name
  clk-to-q  0.46  0.46 Source core.host.receive_fifo.write_binary_TRELLIS_FF_Q_2.Q
   routing  0.89  1.35 Net core.host.bridge.receive_fire_LUT4_Z_D_LUT4_Z_C_LUT4_D_B[2] (121,47) -> (120,44)
                         Sink core.host.bridge.receive_fire_LUT4_Z_D_LUT4_Z_C_LUT4_D_B_LUT4_B.D
     logic  0.21  1.56 Source core.host.bridge.receive_fire_LUT4_Z_D_LUT4_Z_C_LUT4_D_B_LUT4_B.F
   routing  0.04  1.60 Net core.host.bridge.receive_fire_LUT4_Z_D_LUT4_Z_C_LUT4_D_B_LUT4_B_Z[2] (120,44) -> (120,44)
                         Sink core.host.bridge.receive_fire_LUT4_Z_D_LUT4_Z_C_LUT4_Z_D_LUT4_Z_C_LUT4_Z.D
     logic  0.21  1.81 Source core.host.bridge.receive_fire_LUT4_Z_D_LUT4_Z_C_LUT4_Z_D_LUT4_Z_C_LUT4_Z.F
   routing  0.64  2.45 Net core.host.bridge.receive_fire_LUT4_Z_D_LUT4_Z_C_LUT4_Z_D_LUT4_Z_C[3] (120,44) -> (122,45)
                         Sink core.host.bridge.receive_fire_LUT4_Z_D_LUT4_Z_C_LUT4_D_Z_LUT4_Z.D
     logic  0.21  2.66 Source core.host.bridge.receive_fire_LUT4_Z_D_LUT4_Z_C_LUT4_D_Z_LUT4_Z.F
   routing  0.53  3.19 Net core.host.bridge.receive_fire_LUT4_Z_D_LUT4_Z_C_LUT4_D_Z[2] (122,45) -> (122,45)
                         Sink core.host.receive_fifo.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z.C
     logic  0.21  3.40 Source core.host.receive_fifo.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z.F
   routing  0.04  3.44 Net core.host.receive_fifo.running_sync.first_TRELLIS_FF_DI_Q[3] (122,45) -> (122,45)
                         Sink core.host.bridge.receive_fire_LUT4_Z_D_LUT4_Z.D
     logic  0.21  3.64 Source core.host.bridge.receive_fire_LUT4_Z_D_LUT4_Z.F
   routing  0.19  3.83 Net core.host.bridge.receive_fire_LUT4_Z_D[3] (122,45) -> (122,45)
                         Sink core.host.bridge.receive_fire_LUT4_Z.D
     logic  0.21  4.04 Source core.host.bridge.receive_fire_LUT4_Z.F
   routing  0.47  4.51 Net core.host.bridge.receive_fire (122,45) -> (123,44)
                         Sink core.host.bridge.read_sent_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1_DI_LUT4_Z_D_LUT4_Z.D
     logic  0.21  4.71 Source core.host.bridge.read_sent_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1_DI_LUT4_Z_D_LUT4_Z.F
   routing  0.37  5.08 Net core.host.bridge.read_sent_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1_DI_LUT4_Z_D[1] (123,44) -> (123,44)
                         Sink core.host.bridge.read_sent_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1_DI_LUT4_Z_D_LUT4_D.D
     logic  0.21  5.29 Source core.host.bridge.read_sent_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1_DI_LUT4_Z_D_LUT4_D.F
   routing  0.63  5.92 Net core.host.bridge.read_sent_TRELLIS_FF_DI_Q_TRELLIS_FF_Q_1_DI_LUT4_Z_D_LUT4_D_Z[2] (123,44) -> (123,43)
                         Sink core.host.bridge.read_sent_LUT4_A_Z_TRELLIS_FF_Q_DI_LUT4_Z.D
     logic  0.21  6.13 Source core.host.bridge.read_sent_LUT4_A_Z_TRELLIS_FF_Q_DI_LUT4_Z.F
   routing  0.12  6.25 Net core.host.bridge.read_sent_LUT4_A_Z_TRELLIS_FF_Q_DI[2] (123,43) -> (123,43)
                         Sink core.host.bridge.read_sent_LUT4_A_Z_TRELLIS_FF_Q.DI
     setup  0.00  6.25 Source core.host.bridge.read_sent_LUT4_A_Z_TRELLIS_FF_Q.DI
2.33 ns logic, 3.92 ns routing

Critical path report for clock '$glbnet$camera1_pixel_clock$TRELLIS_IO_IN' (posedge -> posedge):
      type curr  total name
  clk-to-q  0.46  0.46 Source core.video[1].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_D_LUT4_Z_2_C_LUT4_Z_B_TRELLIS_FF_Q_2.Q
   routing  0.79  1.25 Net core.video[1].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_D_LUT4_Z_2_C_LUT4_Z_B[0] (4,73) -> (2,73)
                         Sink core.video[1].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_D_LUT4_Z_1_D_LUT4_Z.B
     logic  0.21  1.46 Source core.video[1].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_D_LUT4_Z_1_D_LUT4_Z.F
   routing  0.54  2.00 Net core.video[1].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_D_LUT4_Z_1_D[1] (2,73) -> (2,73)
                         Sink core.video[1].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_D_LUT4_Z_1.D
     logic  0.21  2.21 Source core.video[1].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_D_LUT4_Z_1.F
   routing  0.71  2.92 Net core.video[1].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_D[2] (2,73) -> (2,73)
                         Sink core.video[1].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z.C
     logic  0.21  3.13 Source core.video[1].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z.F
   routing  0.64  3.77 Net core.video[1].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q[1] (2,73) -> (3,74)
                         Sink core.video[1].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_D.D
     logic  0.21  3.98 Source core.video[1].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_D.F
   routing  0.44  4.42 Net core.video[1].capture.front.lost_now_LUT4_Z_C[1] (3,74) -> (3,74)
                         Sink core.video[1].capture.front.next_beat_LUT4_Z_1.D
     logic  0.21  4.62 Source core.video[1].capture.front.next_beat_LUT4_Z_1.F
   routing  0.92  5.54 Net core.video[1].capture.front.lost_now_LUT4_C_Z_TRELLIS_FF_CE_Q_TRELLIS_FF_Q_DI[2] (3,74) -> (3,69)
                         Sink core.video[1].capture.front.next_beat_LUT4_Z_10.D
     logic  0.21  5.75 Source core.video[1].capture.front.next_beat_LUT4_Z_10.F
   routing  0.12  5.87 Net core.video[1].capture.front.next_beat[1] (3,69) -> (3,69)
                         Sink core.video[1].capture.front.beat_TRELLIS_FF_Q_12.DI
     setup  0.00  5.87 Source core.video[1].capture.front.beat_TRELLIS_FF_Q_12.DI
1.71 ns logic, 4.16 ns routing

Critical path report for clock '$glbnet$camera0_pixel_clock$TRELLIS_IO_IN' (posedge -> posedge):
      type curr  total name
  clk-to-q  0.46  0.46 Source core.video[0].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_D_LUT4_Z_B_TRELLIS_FF_Q.Q
   routing  0.58  1.04 Net core.video[0].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_D_LUT4_Z_B[2] (6,44) -> (6,44)
                         Sink core.video[0].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_D_LUT4_Z_1_D_LUT4_Z.D
     logic  0.21  1.25 Source core.video[0].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_D_LUT4_Z_1_D_LUT4_Z.F
   routing  0.55  1.80 Net core.video[0].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_D_LUT4_Z_1_D[1] (6,44) -> (6,44)
                         Sink core.video[0].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_D_LUT4_Z_1_D_LUT4_D.D
     logic  0.21  2.01 Source core.video[0].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_D_LUT4_Z_1_D_LUT4_D.F
   routing  0.54  2.55 Net core.video[0].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z_D[2] (6,44) -> (6,44)
                         Sink core.video[0].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z.C
     logic  0.21  2.76 Source core.video[0].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q_LUT4_Z.F
   routing  0.45  3.20 Net core.video[0].capture.crossing.running_sync.first_TRELLIS_FF_DI_Q[2] (6,44) -> (6,43)
                         Sink core.video[0].capture.front.lost_now_LUT4_Z_D_LUT4_Z.D
     logic  0.21  3.41 Source core.video[0].capture.front.lost_now_LUT4_Z_D_LUT4_Z.F
   routing  0.60  4.01 Net core.video[0].capture.front.lost_now_LUT4_Z_C[1] (6,43) -> (6,45)
                         Sink core.video[0].capture.crossing.storage.write_enable_LUT4_Z.D
     logic  0.21  4.22 Source core.video[0].capture.crossing.storage.write_enable_LUT4_Z.F
   routing  0.80  5.02 Net core.video[0].capture.crossing.write_fire (6,45) -> (6,46)
                         Sink core.video[0].capture.crossing.storage.memory.0.0.ADA0
     setup  0.23  5.24 Source core.video[0].capture.crossing.storage.memory.0.0.ADA0
1.73 ns logic, 3.52 ns routing

Critical path report for clock '$glbnet$core_clock' (posedge -> posedge):
      type curr  total name
  clk-to-q  0.46  0.46 Source core.control.width_TRELLIS_FF_Q_7.Q
   routing  3.80  4.26 Net core.width[1] (89,50) -> (20,50)
                         Sink core.engines[3].engine_unit.record_x_LUT4_Z_10_C_LUT4_Z_C_LUT4_D_Z_LUT4_Z_C_LUT4_D_Z_CCU2C_S0_CIN_CCU2C_COUT$CCU2_COMB1.A
     logic  0.40  4.66 Source core.engines[3].engine_unit.record_x_LUT4_Z_10_C_LUT4_Z_C_LUT4_D_Z_LUT4_Z_C_LUT4_D_Z_CCU2C_S0_CIN_CCU2C_COUT$CCU2_COMB1.FCO
   routing  0.00  4.66 Net core.engines[3].engine_unit.record_x_LUT4_Z_10_C_LUT4_Z_C_LUT4_D_Z_LUT4_Z_C_LUT4_D_Z_CCU2C_S0_CIN (20,50) -> (20,50)
                         Sink core.engines[3].engine_unit.record_x_LUT4_Z_10_C_LUT4_Z_C_LUT4_D_Z_LUT4_Z_C_LUT4_D_Z_CCU2C_S0$CCU2_COMB0.FCI
     logic  0.06  4.72 Source core.engines[3].engine_unit.record_x_LUT4_Z_10_C_LUT4_Z_C_LUT4_D_Z_LUT4_Z_C_LUT4_D_Z_CCU2C_S0$CCU2_COMB0.FCO
   routing  0.00  4.72 Net core.engines[3].engine_unit.record_x_LUT4_Z_10_C_LUT4_Z_C_LUT4_D_Z_LUT4_Z_C_LUT4_D_Z_CCU2C_S0$CCU2_FCI_INT (20,50) -> (20,50)
                         Sink core.engines[3].engine_unit.record_x_LUT4_Z_10_C_LUT4_Z_C_LUT4_D_Z_LUT4_Z_C_LUT4_D_Z_CCU2C_S0$CCU2_COMB1.FCI
     logic  0.00  4.72 Source core.engines[3].engine_unit.record_x_LUT4_Z_10_C_LUT4_Z_C_LUT4_D_Z_LUT4_Z_C_LUT4_D_Z_CCU2C_S0$CCU2_COMB1.FCO
   routing  0.00  4.72 Net core.engines[3].engine_unit.record_x_LUT4_Z_10_C_LUT4_Z_C_LUT4_D_Z_LUT4_Z_C_LUT4_D_Z_CCU2C_S0_COUT (20,50) -> (20,50)
                         Sink core.engines[3].engine_unit.record_x_LUT4_Z_10_C_LUT4_Z_C_LUT4_D_Z_LUT4_Z_C_LUT4_D_Z_CCU2C_S0_COUT_CCU2C_CIN$CCU2_COMB0.FCI
     logic  0.06  4.78 Source core.engines[3].engine_unit.record_x_LUT4_Z_10_C_LUT4_Z_C_LUT4_D_Z_LUT4_Z_C_LUT4_D_Z_CCU2C_S0_COUT_CCU2C_CIN$CCU2_COMB0.FCO
   routing  0.00  4.78 Net core.engines[3].engine_unit.record_x_LUT4_Z_10_C_LUT4_Z_C_LUT4_D_Z_LUT4_Z_C_LUT4_D_Z_CCU2C_S0_COUT_CCU2C_CIN$CCU2_FCI_INT (20,50) -> (20,50)
                         Sink core.engines[3].engine_unit.record_x_LUT4_Z_10_C_LUT4_Z_C_LUT4_D_Z_LUT4_Z_C_LUT4_D_Z_CCU2C_S0_COUT_CCU2C_CIN$CCU2_COMB1.FCI
     logic  0.00  4.78 Source core.engines[3].engine_unit.record_x_LUT4_Z_10_C_LUT4_Z_C_LUT4_D_Z_LUT4_Z_C_LUT4_D_Z_CCU2C_S0_COUT_CCU2C_CIN$CCU2_COMB1.FCO
   routing  0.00  4.78 Net core.engines[3].engine_unit.record_x_LUT4_Z_10_C_LUT4_Z_C_LUT4_D_Z_LUT4_Z_C_LUT4_D_Z_CCU2C_S0_COUT_CCU2C_CIN_COUT (20,50) -> (21,50)
                         Sink core.engines[3].engine_unit.record_x_LUT4_Z_10_C_LUT4_Z_C_LUT4_D_Z_LUT4_Z_C_LUT4_D_Z_CCU2C_S0_COUT_CCU2C_CIN_COUT_CCU2C_CIN$CCU2_COMB0.FCI
     logic  0.06  4.84 Source core.engines[3].engine_unit.record_x_LUT4_Z_10_C_LUT4_Z_C_LUT4_D_Z_LUT4_Z_C_LUT4_D_Z_CCU2C_S0_COUT_CCU2C_CIN_COUT_CCU2C_CIN$CCU2_COMB0.FCO
   routing  0.00  4.84 Net core.engines[3].engine_unit.record_x_LUT4_Z_10_C_LUT4_Z_C_LUT4_D_Z_LUT4_Z_C_LUT4_D_Z_CCU2C_S0_COUT_CCU2C_CIN_COUT_CCU2C_CIN$CCU2_FCI_INT (21,50) -> (21,50)
                         Sink core.engines[3].engine_unit.record_x_LUT4_Z_10_C_LUT4_Z_C_LUT4_D_Z_LUT4_Z_C_LUT4_D_Z_CCU2C_S0_COUT_CCU2C_CIN_COUT_CCU2C_CIN$CCU2_COMB1.FCI
     logic  0.00  4.84 Source core.engines[3].engine_unit.record_x_LUT4_Z_10_C_LUT4_Z_C_LUT4_D_Z_LUT4_Z_C_LUT4_D_Z_CCU2C_S0_COUT_CCU2C_CIN_COUT_CCU2C_CIN$CCU2_COMB1.FCO
   routing  0.00  4.84 Net core.engines[3].engine_unit.record_x_LUT4_Z_10_C_LUT4_Z_C_LUT4_D_Z_LUT4_Z_C_LUT4_D_Z_CCU2C_S0_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT (21,50) -> (21,50)
                         Sink core.engines[3].engine_unit.record_x_LUT4_Z_10_C_LUT4_Z_C_LUT4_D_Z_LUT4_Z_C_LUT4_D_Z_CCU2C_S0_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN$CCU2_COMB0.FCI
     logic  0.06  4.91 Source core.engines[3].engine_unit.record_x_LUT4_Z_10_C_LUT4_Z_C_LUT4_D_Z_LUT4_Z_C_LUT4_D_Z_CCU2C_S0_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN$CCU2_COMB0.FCO
   routing  0.00  4.91 Net core.engines[3].engine_unit.record_x_LUT4_Z_10_C_LUT4_Z_C_LUT4_D_Z_LUT4_Z_C_LUT4_D_Z_CCU2C_S0_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN$CCU2_FCI_INT (21,50) -> (21,50)
                         Sink core.engines[3].engine_unit.record_x_LUT4_Z_10_C_LUT4_Z_C_LUT4_D_Z_LUT4_Z_C_LUT4_D_Z_CCU2C_S0_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN$CCU2_COMB1.FCI
     logic  0.35  5.26 Source core.engines[3].engine_unit.record_x_LUT4_Z_10_C_LUT4_Z_C_LUT4_D_Z_LUT4_Z_C_LUT4_D_Z_CCU2C_S0_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN$CCU2_COMB1.F
   routing  0.75  6.01 Net core.engines[0].engine_unit.manager_point_y_LUT4_Z_1_B_LUT4_A_D_CCU2C_S0_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_CCU2C_CIN_S1_LUT4_Z_D_LUT4_Z_D[0] (21,50) -> (19,50)
                         Sink core.video[1].capture.pipeline.sensor_end_now_LUT4_D_Z_LUT4_Z_D_LUT4_C_B_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S0_LUT4_Z.C
     logic  0.21  6.22 Source core.video[1].capture.pipeline.sensor_end_now_LUT4_D_Z_LUT4_Z_D_LUT4_C_B_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S0_LUT4_Z.F
   routing  0.55  6.76 Net core.video[1].capture.pipeline.sensor_end_now_LUT4_D_Z_LUT4_Z_D_LUT4_C_B_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S0[1] (19,50) -> (19,50)
                         Sink core.video[1].capture.pipeline.sensor_end_now_LUT4_D_Z_LUT4_Z_D_LUT4_C_B_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S0_LUT4_D.B
     logic  0.21  6.97 Source core.video[1].capture.pipeline.sensor_end_now_LUT4_D_Z_LUT4_Z_D_LUT4_C_B_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S0_LUT4_D.F
   routing  0.63  7.60 Net core.video[1].capture.pipeline.sensor_end_now_LUT4_D_Z_LUT4_Z_D_LUT4_C_B_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S0_LUT4_D_Z[3] (19,50) -> (16,50)
                         Sink core.video[1].capture.pipeline.sensor_end_now_LUT4_D_Z_LUT4_Z_D_LUT4_C_B_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S0_LUT4_D_Z_LUT4_D.D
     logic  0.21  7.81 Source core.video[1].capture.pipeline.sensor_end_now_LUT4_D_Z_LUT4_Z_D_LUT4_C_B_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S0_LUT4_D_Z_LUT4_D.F
   routing  0.41  8.22 Net core.video[1].capture.pipeline.sensor_end_now_LUT4_D_Z_LUT4_Z_D_LUT4_C_B_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_CIN_CCU2C_COUT_S0_LUT4_D_Z_LUT4_D_Z[2] (16,50) -> (16,51)
                         Sink core.video[1].capture.pipeline.sensor_end_now_LUT4_D_Z_LUT4_Z_D_LUT4_C_D_LUT4_Z.D
     logic  0.21  8.42 Source core.video[1].capture.pipeline.sensor_end_now_LUT4_D_Z_LUT4_Z_D_LUT4_C_D_LUT4_Z.F
   routing  1.19  9.62 Net core.video[1].capture.pipeline.sensor_end_now_LUT4_D_Z_LUT4_Z_D_LUT4_C_D[1] (16,51) -> (7,54)
                         Sink core.video[1].capture.pipeline.sensor_end_now_LUT4_D_Z_LUT4_Z_D_LUT4_C_D_LUT4_D.D
     logic  0.21  9.82 Source core.video[1].capture.pipeline.sensor_end_now_LUT4_D_Z_LUT4_Z_D_LUT4_C_D_LUT4_D.F
   routing  0.04  9.86 Net core.video[1].capture.pipeline.sensor_end_now_LUT4_D_Z_LUT4_Z_D_LUT4_C_D_LUT4_D_Z[2] (7,54) -> (7,54)
                         Sink core.video[1].capture.i2c.command_nack_LUT4_A_B_CCU2C_B1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_D_Z_LUT4_C_Z_LUT4_Z.D
     logic  0.21  10.07 Source core.video[1].capture.i2c.command_nack_LUT4_A_B_CCU2C_B1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_D_Z_LUT4_C_Z_LUT4_Z.F
   routing  0.38  10.45 Net core.video[1].capture.i2c.command_nack_LUT4_A_B_CCU2C_B1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_D_Z_LUT4_C_Z[2] (7,54) -> (7,54)
                         Sink core.video[1].capture.i2c.command_nack_LUT4_A_B_CCU2C_B1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_D_Z_LUT4_D_Z_LUT4_A.D
     logic  0.21  10.65 Source core.video[1].capture.i2c.command_nack_LUT4_A_B_CCU2C_B1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_D_Z_LUT4_D_Z_LUT4_A.F
   routing  4.43  15.08 Net core.video[1].capture.i2c.command_nack_LUT4_A_B_CCU2C_B1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_D_Z_LUT4_D_Z_LUT4_A_Z[1] (7,54) -> (101,54)
                         Sink core.video[1].capture.i2c.command_nack_LUT4_A_B_CCU2C_B1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_D_Z_LUT4_D_Z_LUT4_A_Z_LUT4_D.D
     logic  0.21  15.29 Source core.video[1].capture.i2c.command_nack_LUT4_A_B_CCU2C_B1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_D_Z_LUT4_D_Z_LUT4_A_Z_LUT4_D.F
   routing  1.44  16.73 Net core.video[1].capture.i2c.command_nack_LUT4_A_B_CCU2C_B1_COUT_CCU2C_CIN_COUT_CCU2C_CIN_COUT_LUT4_D_Z_LUT4_D_Z_LUT4_A_Z_LUT4_D_Z (101,54) -> (112,51)
                         Sink core.video[1].builder.pixel_frame_tag_LUT4_Z_13_D_TRELLIS_FF_Q.CE
     setup  0.00  16.73 Source core.video[1].builder.pixel_frame_tag_LUT4_Z_13_D_TRELLIS_FF_Q.CE
3.13 ns logic, 13.60 ns routing
```
