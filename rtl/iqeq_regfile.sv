// ============================================================================
// iqeq_regfile.sv : register file, core clock
// ============================================================================

module iqeq_regfile (
  input  logic         clk,
  input  logic         rst,
  input  logic         core_req,
  input  logic [16:0]  core_addr,
  input  logic         core_write,
  input  logic [2:0]   core_size,
  input  logic [31:0]  core_wdata,
  output logic         core_done,
  output logic [31:0]  core_rdata,
  output logic         core_error,
  output logic         update_en,
  output logic [3:0]   lambda_n,
  input  logic         drop_event,
  input  logic         seq_event,
  input  logic         skip_event,
  input  logic         update_event,
  input  logic         sat_event,
  input  logic         status_flag,
  input  logic         status_parity,
  input  logic         status_clean,
  input  logic         status_update,
  output logic         mem_req,
  output logic [1:0]   mem_sel,
  output logic [10:0]  mem_addr,
  output logic         mem_write,
  output logic [116:0] mem_wdata,
  input  logic         mem_done,
  input  logic [116:0] mem_rdata
);

  // Register index, byte offset / 4
  localparam logic [3:0] INDEX_ID       = 4'd0;
  localparam logic [3:0] INDEX_CTRL     = 4'd1;
  localparam logic [3:0] INDEX_LAMBDA   = 4'd2;
  localparam logic [3:0] INDEX_STATUS   = 4'd3;
  localparam logic [3:0] INDEX_DROP     = 4'd4;
  localparam logic [3:0] INDEX_SEQ      = 4'd5;
  localparam logic [3:0] INDEX_SKIP     = 4'd6;
  localparam logic [3:0] INDEX_UPDATE   = 4'd7;
  localparam logic [3:0] INDEX_MEM_ADDR = 4'd8;
  localparam logic [3:0] INDEX_MEM_CMD  = 4'd9;
  localparam logic [3:0] INDEX_SAT      = 4'd10;
  localparam logic [3:0] INDEX_DATA0    = 4'd12;
  localparam logic [3:0] INDEX_DATA1    = 4'd13;
  localparam logic [3:0] INDEX_DATA2    = 4'd14;
  localparam logic [3:0] INDEX_DATA3    = 4'd15;

  localparam logic [31:0] BLOCK_ID      = 32'h4951_0003;
  localparam logic [3:0]  LAMBDA_RESET  = 4'd6;

  localparam int COUNTERS = 4;

  logic [3:0]         index;
  logic               word_access;
  logic               mapped;
  logic               register_write;
  logic               lambda_valid;
  logic               memory_valid;
  logic               request_error;
  logic               memory_start;
  logic               memory_finish;
  logic [31:0]        read_value;
  logic [127:0]       memory_data;
  logic [116:0]       read_mask;
  logic [COUNTERS-1:0] count_event;
  logic [15:0]        count [COUNTERS];
  logic [15:0]        sat_count;

  // Address decode
  assign index       = core_addr[5:2];
  assign word_access = (core_size == 3'd2) & (core_addr[1:0] == 2'd0) & (core_addr[16:6] == '0);
  assign mapped      = word_access & (index != 4'd11);

  assign register_write = core_req & core_write & mapped;

  // Write checks
  assign lambda_valid  = (core_wdata[3:0] >= 4'd4) & (core_wdata[3:0] <= 4'd8);
  assign memory_valid  = (mem_sel == 2'd0) | (mem_sel == 2'd1) | ((mem_sel == 2'd2) & (mem_addr[10:8] == 3'd0));

  assign request_error = ~mapped
                       | (core_write & (index == INDEX_LAMBDA) & ~lambda_valid)
                       | (core_write & (index == INDEX_MEM_CMD) & ~memory_valid);

  assign memory_start  = core_req & core_write & ~request_error & (index == INDEX_MEM_CMD);
  assign memory_finish = mem_req & mem_done;

  // Control registers
  always_ff @(posedge clk) begin
    if (rst) begin
      update_en <= 1'b0;
      lambda_n  <= LAMBDA_RESET;
      mem_sel   <= 2'd0;
      mem_addr  <= 11'd0;
    end else if (register_write) begin
      if (index == INDEX_CTRL) begin
        update_en <= core_wdata[0];
      end
      if ((index == INDEX_LAMBDA) & lambda_valid) begin
        lambda_n <= core_wdata[3:0];
      end
      if (index == INDEX_MEM_ADDR) begin
        mem_sel  <= core_wdata[17:16];
        mem_addr <= core_wdata[10:0];
      end
    end
  end

  // Event counters, 16-bit saturating
  // An event in the cycle of a clearing write is kept in the new count.
  assign count_event = {update_event, skip_event, seq_event, drop_event};

  for (genvar i = 0; i < COUNTERS; i++) begin : g_counter
    logic clear;

    assign clear = register_write & (index == INDEX_DROP + 4'(i));

    always_ff @(posedge clk) begin
      if (rst) begin
        count[i] <= 16'd0;
      end else if (clear) begin
        count[i] <= {15'd0, count_event[i]};
      end else if (count_event[i] & (count[i] != 16'hffff)) begin
        count[i] <= count[i] + 16'd1;
      end
    end
  end

  // Saturation counter
  always_ff @(posedge clk) begin
    if (rst) begin
      sat_count <= 16'd0;
    end else if (register_write & (index == INDEX_SAT)) begin
      sat_count <= {15'd0, sat_event};
    end else if (sat_event & (sat_count != 16'hffff)) begin
      sat_count <= sat_count + 16'd1;
    end
  end

  // Memory access
  always_comb begin
    case (mem_sel)
      2'd0:    read_mask = {117{1'b1}};
      2'd1:    read_mask = {39'd0, {78{1'b1}}};
      default: read_mask = {53'd0, {64{1'b1}}};
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mem_req   <= 1'b0;
      mem_write <= 1'b0;
    end else if (memory_start) begin
      mem_req   <= 1'b1;
      mem_write <= core_wdata[0];
    end else if (memory_finish) begin
      mem_req   <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      memory_data <= '0;
    end else if (memory_finish & ~mem_write) begin
      memory_data <= {11'd0, mem_rdata & read_mask};
    end else if (register_write & (index >= INDEX_DATA0)) begin
      // Constant slices, not memory_data[32*index +: 32]. Yosys writes that
      // form back as a select at a negative offset, which Verilator misreads.
      case (index[1:0])
        2'd0:    memory_data[31:0]   <= core_wdata;
        2'd1:    memory_data[63:32]  <= core_wdata;
        2'd2:    memory_data[95:64]  <= core_wdata;
        default: memory_data[127:96] <= core_wdata;
      endcase
    end
  end

  assign mem_wdata = memory_data[116:0];

  // Revision field, settable in metal
  logic [7:0] revision;

  for (genvar index_bit = 0; index_bit < 8; index_bit++) begin : g_revision
    iqeq_revision_bit #(
      .VALUE (BLOCK_ID[index_bit])
    ) u_bit (
      .value (revision[index_bit])
    );
  end

  // Read data
  always_comb begin
    case (index)
      INDEX_ID:       read_value = {BLOCK_ID[31:8], revision};
      INDEX_CTRL:     read_value = {31'd0, update_en};
      INDEX_LAMBDA:   read_value = {28'd0, lambda_n};
      INDEX_STATUS:   read_value = {28'd0, status_update, status_clean, status_parity, status_flag};
      INDEX_DROP:     read_value = {16'd0, count[0]};
      INDEX_SEQ:      read_value = {16'd0, count[1]};
      INDEX_SKIP:     read_value = {16'd0, count[2]};
      INDEX_UPDATE:   read_value = {16'd0, count[3]};
      INDEX_MEM_ADDR: read_value = {14'd0, mem_sel, 5'd0, mem_addr};
      INDEX_SAT:      read_value = {16'd0, sat_count};
      INDEX_DATA0:    read_value = memory_data[31:0];
      INDEX_DATA1:    read_value = memory_data[63:32];
      INDEX_DATA2:    read_value = memory_data[95:64];
      INDEX_DATA3:    read_value = memory_data[127:96];
      default:        read_value = 32'd0;
    endcase
  end

  // Response
  always_ff @(posedge clk) begin
    if (rst) begin
      core_done <= 1'b0;
    end else begin
      core_done <= (core_req & ~memory_start) | memory_finish;
    end
  end

  always_ff @(posedge clk) begin
    if (core_req) begin
      core_rdata <= read_value;
      core_error <= request_error;
    end else if (memory_finish) begin
      core_error <= 1'b0;
    end
  end

endmodule
