// Crossing FIFO from a capture clock into the core clock, LUT RAM with Gray pointers
module capture_fifo #(
  parameter int DEPTH = 16,
  parameter int WIDTH = 128
) (
  input  logic             write_clock,
  input  logic             write_reset_n,
  input  logic             write_enable,
  input  logic [WIDTH-1:0] write_data,

  input  logic             read_clock,
  input  logic             read_reset_n,
  input  logic             read_enable,
  output logic [WIDTH-1:0] read_data,
  output logic             read_empty
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);

  logic [ADDRESS_BITS:0] write_pointer;
  logic [ADDRESS_BITS:0] write_gray;
  logic [ADDRESS_BITS:0] write_gray_synced;
  logic [ADDRESS_BITS:0] read_pointer;
  logic [ADDRESS_BITS:0] read_gray;
  logic [ADDRESS_BITS:0] read_gray_synced;
  logic                  write_full;
  logic                  write_accept;
  logic                  read_accept;

  // storage
  // A full FIFO drops the new entry rather than stall the line. The core reads at about twice the write rate, so
  // this only happens if the core side stops reading while the side is up.
  // The RAM is written one write cycle after the entry is accepted, from flops of its own, so its write
  // enable, address and data come straight from flops wherever the placer puts the RAM. The core side
  // draws the RAM towards itself, and the enable through the full check missed the capture clock on the
  // whole device. The write pointer moves with the RAM write, so the core never sees an entry that is not
  // yet in the RAM, also when the write clock stops in between. An entry offered in the cycle right after
  // an accepted one is dropped, as on a full FIFO; the capture side offers one every fourth cycle.
  logic                    ram_write;

  assign write_accept = write_enable && !write_full && !ram_write;

  logic [ADDRESS_BITS-1:0] ram_address;
  logic [WIDTH-1:0]        ram_data;

  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n)
      ram_write <= 1'b0;
    else
      ram_write <= write_accept;
  end

  always_ff @(posedge write_clock) begin
    ram_address <= write_pointer[ADDRESS_BITS-1:0];
    ram_data    <= write_data;
  end

  ram_lut_async #(
    .DEPTH(DEPTH),
    .WIDTH(WIDTH)
  ) u_ram (
    .write_clock   (write_clock),
    .write_enable  (ram_write),
    .write_address (ram_address),
    .write_data    (ram_data),
    .read_address  (read_pointer[ADDRESS_BITS-1:0]),
    .read_data     (read_data)
  );

  // write side
  always_ff @(posedge write_clock or negedge write_reset_n) begin
    if (!write_reset_n) begin
      write_pointer <= '0;
      write_gray <= '0;
    end else if (ram_write) begin
      write_pointer <= write_pointer + 1'b1;
      write_gray <= (write_pointer + 1'b1) ^ ((write_pointer + 1'b1) >> 1);
    end
  end

  bit_synchronizer #(
    .WIDTH(ADDRESS_BITS + 1)
  ) u_read_gray_sync (
    .clock    (write_clock),
    .reset_n  (write_reset_n),
    .data_in  (read_gray),
    .data_out (read_gray_synced)
  );

  assign write_full = write_gray == {~read_gray_synced[ADDRESS_BITS:ADDRESS_BITS-1],
                                     read_gray_synced[ADDRESS_BITS-2:0]};

  // read side
  assign read_accept = read_enable && !read_empty;

  always_ff @(posedge read_clock or negedge read_reset_n) begin
    if (!read_reset_n) begin
      read_pointer <= '0;
      read_gray <= '0;
    end else if (read_accept) begin
      read_pointer <= read_pointer + 1'b1;
      read_gray <= (read_pointer + 1'b1) ^ ((read_pointer + 1'b1) >> 1);
    end
  end

  bit_synchronizer #(
    .WIDTH(ADDRESS_BITS + 1)
  ) u_write_gray_sync (
    .clock    (read_clock),
    .reset_n  (read_reset_n),
    .data_in  (write_gray),
    .data_out (write_gray_synced)
  );

  assign read_empty = read_gray == write_gray_synced;

endmodule
