package af_model_pkg;

  localparam int PAGE_BYTES  = 2048;
  localparam int SPARE_BYTES = 64;
  localparam int MARKER_COLUMN = PAGE_BYTES;
  localparam int SPARE_COLUMN = PAGE_BYTES + 2;
  localparam int PROGRAM_BYTES = SPARE_COLUMN + 6;
  localparam bit [3:0] SPARE_TAG = 4'hA;

  // Reference model of what the host and the driver can see: the byte window,
  // the page map as the driver knows it and the contents of both NAND dies.
  // Absent entries read as erased (all ones).
  class af_model;

    bit [7:0] host_mem[int];      // key: byte address, 23 bits
    bit       host_written[int];  // key: lpn, written since the last persistence check
    bit       has_data[int];      // key: lpn, holds anything but erased bytes
    int       map[int];           // key: lpn, physical page
    bit [7:0] nand_mem[int];      // key: page * 4096 + column
    int       nand_state[int];    // key: page; 1 programmed, 2 undefined (interrupted or failed)
    int       fail_next_program = 0;  // programs still to fail, whichever die takes them

    // host window
    function bit [7:0] host_byte(int address);
      if (host_mem.exists(address))
        return host_mem[address];
      return 8'hFF;
    endfunction

    function bit [15:0] host_word(int word_address);
      return {host_byte(2 * word_address + 1), host_byte(2 * word_address)};
    endfunction

    function void host_write(int word_address, bit [15:0] data, bit [1:0] be_n);
      int lpn;
      lpn = word_address >> 10;
      if (!be_n[0])
        host_mem[2 * word_address] = data[7:0];
      if (!be_n[1])
        host_mem[2 * word_address + 1] = data[15:8];
      if (be_n != 2'b11) begin
        host_written[lpn] = 1;
        has_data[lpn] = 1;
      end
    endfunction

    function void forget_page(int lpn);
      if (has_data.exists(lpn))
        has_data.delete(lpn);
      for (int i = 0; i < PAGE_BYTES; i++)
        if (host_mem.exists(lpn * PAGE_BYTES + i))
          host_mem.delete(lpn * PAGE_BYTES + i);
    endfunction

    function void forget_host();
      host_mem.delete();
      host_written.delete();
      has_data.delete();
    endfunction

    // NAND contents
    function bit [7:0] nand_byte(int page, int column);
      if (nand_mem.exists(page * 4096 + column))
        return nand_mem[page * 4096 + column];
      return 8'hFF;
    endfunction

    function void nand_set(int page, int column, bit [7:0] value);
      if (value == 8'hFF) begin
        if (nand_mem.exists(page * 4096 + column))
          nand_mem.delete(page * 4096 + column);
      end else begin
        nand_mem[page * 4096 + column] = value;
      end
    endfunction

    function bit page_erased(int page);
      return !nand_state.exists(page);
    endfunction

    function void page_clear(int page);
      for (int column = 0; column < PAGE_BYTES + SPARE_BYTES; column++)
        nand_set(page, column, 8'hFF);
      if (nand_state.exists(page))
        nand_state.delete(page);
    endfunction

    function void page_spoil(int page);
      for (int column = 0; column < PAGE_BYTES + SPARE_BYTES; column++)
        nand_set(page, column, 8'h00);
      nand_state[page] = 2;
    endfunction

    function void block_erase(int page);
      int first;
      first = page & 16'hFFC0;
      for (int i = 0; i < 64; i++)
        page_clear(first + i);
    endfunction

    function bit [47:0] spare_word(int page);
      bit [47:0] value;
      for (int i = 0; i < 6; i++)
        value[8 * i +: 8] = nand_byte(page, SPARE_COLUMN + i);
      return value;
    endfunction

    function bit spare_valid(bit [47:0] spare);
      return spare[15:12] == SPARE_TAG;
    endfunction

    function int spare_lpn(bit [47:0] spare);
      return int'(spare[11:0]);
    endfunction

    function longint spare_sequence(bit [47:0] spare);
      return longint'(spare[47:16]);
    endfunction

    // a host page image written straight into a die, as a driver's earlier life would have left it
    function void preload(int page, int lpn, int sequence_number, int seed);
      bit [7:0] value;
      page_clear(page);
      for (int i = 0; i < PAGE_BYTES; i++) begin
        value = 8'(seed * 7 + i * 13 + (i >> 8));
        nand_set(page, i, value);
      end
      nand_set(page, SPARE_COLUMN + 0, 8'(lpn));
      nand_set(page, SPARE_COLUMN + 1, {SPARE_TAG, 4'(lpn >> 8)});
      for (int i = 0; i < 4; i++)
        nand_set(page, SPARE_COLUMN + 2 + i, 8'(sequence_number >> (8 * i)));
      nand_state[page] = 1;
    endfunction

    // page contents against the host window; returns the first differing byte or -1
    function int compare_page(int lpn, int page);
      for (int i = 0; i < PAGE_BYTES; i++)
        if (nand_byte(page, i) != host_byte(lpn * PAGE_BYTES + i))
          return i;
      return -1;
    endfunction

    function void load_page(int lpn, int page);
      forget_page(lpn);
      for (int i = 0; i < PAGE_BYTES; i++)
        if (nand_byte(page, i) != 8'hFF)
          host_mem[lpn * PAGE_BYTES + i] = nand_byte(page, i);
      has_data[lpn] = 1;
    endfunction

  endclass

endpackage
