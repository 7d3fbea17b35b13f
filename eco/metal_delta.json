{"comment": "Metal revision of the 120 MHz grade's top, on the grade's synthesized netlist. DROPS holds at 0xFFFF: an all-ones detect on drops[15:0] gates the drop event for the counter's two loads only, while irq_drop keeps the ungated event. ID reads 0x7107: bit 1 of the read mux's value is forced high at the ID address (0x00), ahead of the read register's enable and hold buffer.",
 "gates": [
  {"name": "metal_drops_ones0", "kind": "nand4",
   "inputs": {"A": "pin:\\u_spi_registers.u_register_file.drops[0]$_DFFE_PN0P_/Q",
              "B": "pin:\\u_spi_registers.u_register_file.drops[1]$_DFFE_PN0P_/Q",
              "C": "pin:\\u_spi_registers.u_register_file.drops[2]$_DFFE_PN0P_/Q",
              "D": "pin:\\u_spi_registers.u_register_file.drops[3]$_DFFE_PN0P_/Q"},
   "output": {"pin": "Y", "net": "metal_drops_ones0_n"}},
  {"name": "metal_drops_ones1", "kind": "nand4",
   "inputs": {"A": "pin:\\u_spi_registers.u_register_file.drops[4]$_DFFE_PN0P_/Q",
              "B": "pin:\\u_spi_registers.u_register_file.drops[5]$_DFFE_PN0P_/Q",
              "C": "pin:\\u_spi_registers.u_register_file.drops[6]$_DFFE_PN0P_/Q",
              "D": "pin:\\u_spi_registers.u_register_file.drops[7]$_DFFE_PN0P_/Q"},
   "output": {"pin": "Y", "net": "metal_drops_ones1_n"}},
  {"name": "metal_drops_ones2", "kind": "nand4",
   "inputs": {"A": "pin:\\u_spi_registers.u_register_file.drops[8]$_DFFE_PN0P_/Q",
              "B": "pin:\\u_spi_registers.u_register_file.drops[9]$_DFFE_PN0P_/Q",
              "C": "pin:\\u_spi_registers.u_register_file.drops[10]$_DFFE_PN0P_/Q",
              "D": "pin:\\u_spi_registers.u_register_file.drops[11]$_DFFE_PN0P_/Q"},
   "output": {"pin": "Y", "net": "metal_drops_ones2_n"}},
  {"name": "metal_drops_ones3", "kind": "nand4",
   "inputs": {"A": "pin:\\u_spi_registers.u_register_file.drops[12]$_DFFE_PN0P_/Q",
              "B": "pin:\\u_spi_registers.u_register_file.drops[13]$_DFFE_PN0P_/Q",
              "C": "pin:\\u_spi_registers.u_register_file.drops[14]$_DFFE_PN0P_/Q",
              "D": "pin:\\u_spi_registers.u_register_file.drops[15]$_DFFE_PN0P_/Q"},
   "output": {"pin": "Y", "net": "metal_drops_ones3_n"}},
  {"name": "metal_drops_full", "kind": "nor4",
   "inputs": {"A": "net:metal_drops_ones0_n", "B": "net:metal_drops_ones1_n",
              "C": "net:metal_drops_ones2_n", "D": "net:metal_drops_ones3_n"},
   "output": {"pin": "Y", "net": "metal_drops_full"}},
  {"name": "metal_drop_event", "kind": "nor2",
   "inputs": {"A": "pin:_13914_/Y", "B": "net:metal_drops_full"},
   "output": {"pin": "Y", "net": "metal_drop_event"}},
  {"name": "metal_drop_event_n", "kind": "inv1",
   "inputs": {"A": "net:metal_drop_event"},
   "output": {"pin": "Y", "net": "metal_drop_event_n"}},
  {"name": "metal_id_select_n", "kind": "inv1",
   "inputs": {"A": "pin:_13814_/Y"},
   "output": {"pin": "Y", "net": "metal_id_select_n"}},
  {"name": "metal_read_value1", "kind": "nand4",
   "inputs": {"A": "pin:_13824_/Y", "B": "pin:_13825_/Y", "C": "pin:_13826_/Y", "D": "net:metal_id_select_n"},
   "output": {"pin": "Y", "net": "metal_read_value1"}}
 ],
 "loads": [
  {"pin": "_13915_/B", "net": "metal_drop_event_n", "was": "pin:_13914_/Y"},
  {"pin": "_13916_/A", "net": "metal_drop_event_n", "was": "pin:_13914_/Y"},
  {"pin": "_13828_/A1", "net": "metal_read_value1", "was": "pin:_13827_/Y"}
 ]}
