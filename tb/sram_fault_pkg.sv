// SRAM fault settings

package sram_fault_pkg;

  // SRAMs 0 to 15 are the region FIFOs in region order, 16 to 19 the packet buffer's banks
  localparam int SRAMS = 20;
  localparam int REGION_SRAMS = 16;

  // Read data bits stuck on DOUT, on both ports unless one is named
  logic [31:0] read_mask [SRAMS] = '{default: '0};
  logic [31:0] read_value [SRAMS] = '{default: '0};
  logic [1:0] read_ports [SRAMS] = '{default: 2'b11};

  // One memory cell stuck, given as its address and a one-hot bit
  logic [8:0] cell_address [SRAMS] = '{default: '0};
  logic [31:0] cell_mask [SRAMS] = '{default: '0};
  logic [31:0] cell_value [SRAMS] = '{default: '0};

  // Address bits stuck on both ports, in functional and BIST accesses
  logic [8:0] address_mask [SRAMS] = '{default: '0};
  logic [8:0] address_value [SRAMS] = '{default: '0};

  function automatic void clear_faults();
    for (int s = 0; s < SRAMS; s++) begin
      read_mask[s] = '0;
      read_value[s] = '0;
      read_ports[s] = 2'b11;
      cell_address[s] = '0;
      cell_mask[s] = '0;
      cell_value[s] = '0;
      address_mask[s] = '0;
      address_value[s] = '0;
    end
  endfunction

  function automatic void stick_read_bit(int sram, int bit_index, bit value);
    read_mask[sram][bit_index] = 1'b1;
    read_value[sram][bit_index] = value;
  endfunction

  // Stick a read data bit on one port alone: 0 for A, 1 for B
  function automatic void stick_port_read_bit(int sram, int port, int bit_index, bit value);
    stick_read_bit(sram, bit_index, value);
    read_ports[sram] = port == 0 ? 2'b01 : 2'b10;
  endfunction

  function automatic void stick_cell(int sram, int address, int bit_index, bit value);
    cell_address[sram] = 9'(address);
    cell_mask[sram] = '0;
    cell_mask[sram][bit_index] = 1'b1;
    cell_value[sram] = {32{value}};
  endfunction

  function automatic void stick_address_bit(int sram, int bit_index, bit value);
    address_mask[sram][bit_index] = 1'b1;
    address_value[sram][bit_index] = value;
  endfunction

  // Return the decimal number that follows key in path, skipping brackets, or -1
  function automatic int number_after(string path, string key);
    int value = -1;
    int position = -1;
    for (int k = 0; k + key.len() <= path.len(); k++)
      if (path.substr(k, k + key.len() - 1) == key) begin
        position = k + key.len();
        break;
      end
    if (position < 0)
      return -1;
    if (position < path.len() && path[position] == "[")
      position++;
    while (position < path.len() && path[position] >= "0" && path[position] <= "9") begin
      value = (value < 0 ? 0 : value * 10) + int'(path[position]) - int'("0");
      position++;
    end
    return value;
  endfunction

  // Find a macro's SRAM number from its instance path, in RTL and in netlists with escaped names
  function automatic int sram_number(string path);
    int group = number_after(path, "u_group");
    int region = number_after(path, "u_region");
    int bank = number_after(path, "g_bank");
    if (group >= 0 && group < 4 && region >= 0 && region < 4)
      return 4 * group + region;
    if (bank >= 0 && bank < SRAMS - REGION_SRAMS)
      return REGION_SRAMS + bank;
    return -1;
  endfunction

endpackage
