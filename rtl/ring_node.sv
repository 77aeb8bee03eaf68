// Configuration ring node and register file.
module ring_node (
  input  logic        ring_clk,
  input  logic        ring_reset,

  // ring
  input  logic [15:0] ring_in_data,
  input  logic        ring_in_valid,
  input  logic        ring_in_sof,
  output logic [15:0] ring_out_data,
  output logic        ring_out_valid,
  output logic        ring_out_sof,

  // configuration registers
  output logic        reg_enable,
  output logic [5:0]  reg_max_entries,
  output logic [7:0]  reg_tag,
  output logic        reg_written,

  // status from the core
  input  logic [31:0] snap_vectors,
  input  logic [31:0] snap_packets,
  input  logic [31:0] snap_elements,
  input  logic        event_overlong,
  input  logic        event_truncated
);

  localparam logic [31:0] ID_VALUE = 32'h5350_0001;

  // Frame state
  logic        synced;                    // a frame start has been seen since the ring reset
  logic [2:0]  position;                  // flit number in the frame, 4 past the end
  logic        perform;                   // this node carries out the frame
  logic        is_write;
  logic [7:0]  register_number;
  logic [13:0] write_low;
  logic [15:0] read_high;

  // Flit decode
  logic        flit_start;
  logic        flit_taken;
  logic [2:0]  flit_position;
  logic [1:0]  command;
  logic        command_live;
  logic        hop_zero;
  logic [31:0] read_value;
  logic        write_now;
  logic [15:0] flit_out;

  // Registers
  logic [1:0]  status;

  // Output registers
  logic [15:0] out_data;
  logic        out_valid;
  logic        out_sof;

  // FLIT DECODE
  // The node forwards in one cycle, so the pins feed the output registers
  // through this logic. Every writable bit is in the low data half, so a
  // write takes effect on the last flit from the held low half.
  assign flit_start    = ring_in_valid & ring_in_sof;
  assign flit_taken    = ring_in_valid & (synced | ring_in_sof);
  assign flit_position = flit_start ? 3'd0 : ((position == 3'd4) ? 3'd4 : position + 3'd1);
  assign command       = ring_in_data[15:14];
  assign command_live  = ((command == 2'd1) | (command == 2'd2)) & ~ring_in_data[13];
  assign hop_zero      = ring_in_data[7:0] == 8'd0;
  assign write_now     = flit_taken & (flit_position == 3'd3) & perform & is_write;

  // READ MUX
  always_comb begin
    case (register_number)
      8'd0:    read_value = ID_VALUE;
      8'd1:    read_value = {18'd0, reg_max_entries, 7'd0, reg_enable};
      8'd2:    read_value = {24'd0, reg_tag};
      8'd3:    read_value = {30'd0, status};
      8'd4:    read_value = snap_vectors;
      8'd5:    read_value = snap_packets;
      8'd6:    read_value = snap_elements;
      default: read_value = 32'd0;
    endcase
  end

  // OUTGOING FLIT
  always_comb begin
    flit_out = ring_in_data;
    case (flit_position)
      3'd0: begin
        if (command_live & ~hop_zero) begin
          flit_out[7:0] = ring_in_data[7:0] - 8'd1;
        end else if (command_live) begin
          flit_out[13] = 1'b1;
        end
      end
      3'd2: begin
        if (perform & ~is_write) begin
          flit_out = read_value[15:0];
        end
      end
      3'd3: begin
        if (perform & ~is_write) begin
          flit_out = read_high;
        end
      end
      default: ;
    endcase
  end

  // FRAME STATE
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      synced   <= 1'b0;
      position <= 3'd4;
      perform  <= 1'b0;
      is_write <= 1'b0;
    end else if (flit_taken) begin
      synced   <= 1'b1;
      position <= flit_position;
      if (flit_start) begin
        perform  <= command_live & hop_zero;
        is_write <= command == 2'd1;
      end
    end
  end

  always_ff @(posedge ring_clk) begin
    if (flit_taken & (flit_position == 3'd1)) begin
      register_number <= ring_in_data[7:0];
    end
    if (flit_taken & (flit_position == 3'd2)) begin
      write_low <= ring_in_data[13:0];
      read_high <= read_value[31:16];
    end
  end

  // CONFIGURATION REGISTERS
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      reg_enable      <= 1'b1;
      reg_max_entries <= 6'd45;
      reg_tag         <= 8'd0;
    end else if (write_now & (register_number == 8'd1)) begin
      reg_enable      <= write_low[0];
      reg_max_entries <= write_low[13:8];
    end else if (write_now & (register_number == 8'd2)) begin
      reg_tag <= write_low[7:0];
    end
  end

  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      reg_written <= 1'b0;
    end else begin
      reg_written <= write_now;
    end
  end

  // STATUS
  // A new error event wins over a clear in the same cycle.
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      status <= 2'b00;
    end else begin
      if (event_overlong) begin
        status[0] <= 1'b1;
      end else if (write_now & (register_number == 8'd3) & write_low[0]) begin
        status[0] <= 1'b0;
      end
      if (event_truncated) begin
        status[1] <= 1'b1;
      end else if (write_now & (register_number == 8'd3) & write_low[1]) begin
        status[1] <= 1'b0;
      end
    end
  end

  // OUTPUT
  always_ff @(posedge ring_clk) begin
    if (ring_reset) begin
      out_valid <= 1'b0;
      out_sof   <= 1'b0;
      out_data  <= 16'd0;
    end else begin
      out_valid <= flit_taken;
      out_sof   <= flit_start;
      out_data  <= flit_taken ? flit_out : 16'd0;
    end
  end

  // The reset clears the pins at the edge that starts it, one edge before
  // the output registers see it.
  assign ring_out_valid = out_valid & ~ring_reset;
  assign ring_out_sof   = out_sof & ~ring_reset;
  assign ring_out_data  = out_data & {16{~ring_reset}};

endmodule
