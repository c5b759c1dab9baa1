// Output FIFO beside the stream pins

module output_fifo #(
  parameter int DEPTH = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // lines from the haul
  input  logic         line_valid,
  input  logic [511:0] line_data,
  input  logic [3:0]   line_count,
  input  logic [3:0]   line_dest,
  input  logic         line_last,
  output logic         credit_return,

  // stream port
  output logic         m_tvalid,
  input  logic         m_tready,
  output logic [511:0] m_tdata,
  output logic [63:0]  m_tkeep,
  output logic [3:0]   m_tdest,
  output logic         m_tlast
);

  // The output register holds one line and the slots hold the rest.
  localparam int SLOTS = DEPTH - 1;
  localparam int INDEX_BITS = (SLOTS > 1) ? $clog2(SLOTS) : 1;
  localparam int USED_BITS = $clog2(SLOTS + 1);

  logic [SLOTS-1:0][512:0] slot_data;
  logic [SLOTS-1:0][3:0]   slot_count;
  logic [SLOTS-1:0][3:0]   slot_dest;
  logic [INDEX_BITS-1:0]   write_index;
  logic [INDEX_BITS-1:0]   read_index;
  logic [USED_BITS-1:0]    used;

  // steer the incoming line
  logic out_free;
  logic slots_empty;
  logic direct;
  logic slot_write;
  logic slot_read;

  assign out_free = !m_tvalid | m_tready;
  assign slots_empty = (used == '0);
  assign direct = line_valid & slots_empty & out_free;
  assign slot_write = line_valid & !direct;
  assign slot_read = out_free & !slots_empty;

  // Store lines that cannot go straight to the output register. The slot at
  // the write index loads every arriving line, so that its clock gate does not
  // wait for TREADY, which arrives late from the pin. A line that goes straight
  // to the output register finds every slot empty, so the extra load
  // overwrites nothing that is still to be read.
  for (genvar e = 0; e < SLOTS; e++) begin : g_slot
    logic         slot_clk;
    logic [512:0] data;
    logic [3:0]   count;
    logic [3:0]   dest;

    cg_cell u_slot_cg (
      .clk     (clk),
      .en      (line_valid & (write_index == INDEX_BITS'(e))),
      .test_en (scan_en),
      .gclk    (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      data <= {line_data, line_last};
      count <= line_count;
      dest <= line_dest;
    end

    assign slot_data[e] = data;
    assign slot_count[e] = count;
    assign slot_dest[e] = dest;
  end

  // advance the slot indexes
  function automatic logic [INDEX_BITS-1:0] next_index(input logic [INDEX_BITS-1:0] index);
    if (index == INDEX_BITS'(SLOTS - 1)) begin
      return '0;
    end
    return index + 1'b1;
  endfunction

  logic [INDEX_BITS-1:0] read_index_next;
  logic [USED_BITS-1:0]  used_next;

  assign read_index_next = slot_read ? next_index(read_index) : read_index;
  assign used_next = used + USED_BITS'(slot_write) - USED_BITS'(slot_read);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_index <= '0;
      read_index <= '0;
      used <= '0;
    end else begin
      if (slot_write) begin
        write_index <= next_index(write_index);
      end
      read_index <= read_index_next;
      used <= used_next;
    end
  end

  // Keep the read select in its own one-hot register, decoded from the next
  // slot state. Select flops that synthesis cannot prove complementary let
  // the data select map to AO cells rather than to muxes.
  logic             line_select;
  logic [SLOTS-1:0] slot_select;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      line_select <= 1'b1;
      slot_select <= '0;
    end else begin
      line_select <= (used_next == '0);
      for (int e = 0; e < SLOTS; e++) begin
        slot_select[e] <= (used_next != '0) & (read_index_next == INDEX_BITS'(e));
      end
    end
  end

  // pick the next line for the output register
  logic [512:0] next_data;
  logic [3:0]   next_count;
  logic [3:0]   next_dest;
  logic         out_load;

  always_comb begin
    next_data = {line_data, line_last} & {513{line_select}};
    next_count = line_count & {4{line_select}};
    next_dest = line_dest & {4{line_select}};
    for (int e = 0; e < SLOTS; e++) begin
      next_data |= slot_data[e] & {513{slot_select[e]}};
      next_count |= slot_count[e] & {4{slot_select[e]}};
      next_dest |= slot_dest[e] & {4{slot_select[e]}};
    end
  end

  assign out_load = out_free & (line_valid | !slots_empty);

  // drive the port from registers
  logic data_clk;

  cg_cell u_data_cg (
    .clk     (clk),
    .en      (out_load),
    .test_en (scan_en),
    .gclk    (data_clk)
  );

  always_ff @(posedge data_clk) begin
    m_tdata <= next_data[512:1];
  end

  // TKEEP is expanded from the tuple count here, one flop per slot.
  logic [7:0] slot_keep;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      m_tvalid <= 1'b0;
      slot_keep <= '0;
      m_tdest <= '0;
      m_tlast <= 1'b0;
    end else if (out_free) begin
      m_tvalid <= line_valid | !slots_empty;
      if (out_load) begin
        for (int k = 0; k < 8; k++) begin
          slot_keep[k] <= next_count > 4'(k);
        end
        m_tdest <= next_dest;
        m_tlast <= next_data[0];
      end
    end
  end

  for (genvar k = 0; k < 8; k++) begin : g_keep
    assign m_tkeep[8*k +: 8] = {8{slot_keep[k]}};
  end

  // return a credit for every line that leaves
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= m_tvalid & m_tready;
    end
  end

  // check that the credits kept the slots from overflowing
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(slot_write && !slot_read && used == USED_BITS'(SLOTS)))
        else $error("output_fifo: line arrived with every slot in use");
    end
  end

endmodule
