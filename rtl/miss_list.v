// ============================================================================
// miss_list.v  256-entry miss record list and miss stream port
// ============================================================================

module miss_list (
  input  wire         clk,
  input  wire         reset,
  input  wire         port_open,

  // miss buffers, {mb, victim valid, victim tag, way, set, tag} each
  input  wire [3:0]   record_valid,
  input  wire [239:0] record,
  output reg  [3:0]   drain,

  // miss stream
  output wire         miss_valid,
  output wire [79:0]  miss_data,
  input  wire         miss_ready
);

  // ------------------------------------------------------------------------
  // Record build
  // ------------------------------------------------------------------------

  function [31:0] rebuild_id;
    input [22:0] tag;
    input [6:0]  set;
    input [1:0]  bank;
    begin
      rebuild_id = {tag, {set, bank} ^ tag[8:0] ^ tag[17:9] ^ {4'b0000, tag[22:18]}};
    end
  endfunction

  function [79:0] miss_record;
    input [59:0] buffered;
    input [1:0]  bank;
    reg   [31:0] evicted;
    begin
      evicted     = buffered[56] ? rebuild_id(buffered[55:33], buffered[29:23], bank) : 32'd0;
      miss_record = {buffered[59:57], buffered[56], evicted, bank, buffered[29:23], buffered[32:30], rebuild_id(buffered[22:0], buffered[29:23], bank)};
    end
  endfunction

  // ------------------------------------------------------------------------
  // Drain arbitration, two records a cycle
  // ------------------------------------------------------------------------

  reg  [1:0] rotate;
  reg  [8:0] reserved;
  reg  [7:0] tail;
  wire       allow_one;
  wire       allow_two;

  assign allow_one = reserved != 9'd256;
  assign allow_two = reserved < 9'd255;

  reg       first_valid;
  reg       second_valid;
  reg [1:0] first_bank;
  reg [1:0] second_bank;
  reg [1:0] candidate;
  reg [2:0] step;

  always @(*) begin
    drain        = 4'd0;
    first_valid  = 1'b0;
    second_valid = 1'b0;
    first_bank   = 2'd0;
    second_bank  = 2'd0;
    for (step = 3'd0; step < 3'd4; step = step + 3'd1) begin
      candidate = rotate + step[1:0];
      if (record_valid[candidate]) begin
        if (~first_valid & allow_one) begin
          first_valid       = 1'b1;
          first_bank        = candidate;
          drain[candidate]  = 1'b1;
        end else if (first_valid & ~second_valid & allow_two) begin
          second_valid      = 1'b1;
          second_bank       = candidate;
          drain[candidate]  = 1'b1;
        end
      end
    end
  end

  wire [79:0] first_record;
  wire [79:0] second_record;
  wire [1:0]  granted;
  wire        read_issue;

  reg [59:0] first_buffered;
  reg [59:0] second_buffered;
  reg [2:0]  index;

  always @(*) begin
    first_buffered  = 60'd0;
    second_buffered = 60'd0;
    for (index = 3'd0; index < 3'd4; index = index + 3'd1) begin
      if (first_bank == index[1:0]) begin
        first_buffered = record[60*index +: 60];
      end
      if (second_bank == index[1:0]) begin
        second_buffered = record[60*index +: 60];
      end
    end
  end

  assign first_record  = miss_record(first_buffered, first_bank);
  assign second_record = miss_record(second_buffered, second_bank);
  assign granted       = {1'b0, first_valid} + {1'b0, second_valid};

  always @(posedge clk) begin
    if (reset) begin
      rotate   <= 2'd0;
      tail     <= 8'd0;
      reserved <= 9'd0;
    end else begin
      rotate   <= rotate + {1'b0, first_valid};
      tail     <= tail + {6'd0, granted};
      reserved <= reserved + {7'd0, granted} - {8'd0, read_issue};
    end
  end

  // ------------------------------------------------------------------------
  // Write registers, one a pair
  // ------------------------------------------------------------------------

  // Entry e sits in pair e[0] at row e[7:1], so two consecutive entries
  // always go to different pairs.
  reg  [1:0]   write_valid;
  reg  [13:0]  write_row;
  reg  [159:0] write_record;
  wire [7:0]   next_entry;

  assign next_entry = tail + 8'd1;

  always @(posedge clk) begin
    if (reset) begin
      write_valid <= 2'b00;
    end else begin
      write_valid[0] <= tail[0] ? second_valid : first_valid;
      write_valid[1] <= tail[0] ? first_valid : second_valid;
    end
  end

  always @(posedge clk) begin
    if (tail[0]) begin
      write_row[6:0]      <= next_entry[7:1];
      write_row[13:7]     <= tail[7:1];
      write_record[79:0]  <= second_record;
      write_record[159:80] <= first_record;
    end else begin
      write_row[6:0]      <= tail[7:1];
      write_row[13:7]     <= next_entry[7:1];
      write_record[79:0]  <= first_record;
      write_record[159:80] <= second_record;
    end
  end

  // ------------------------------------------------------------------------
  // Macros
  // ------------------------------------------------------------------------

  reg  [7:0]   head;
  wire [255:0] read_data;

  sram_128x64 u_even_low (
    .clk     (clk),
    .rd_en   (read_issue & ~head[0]),
    .rd_addr (head[7:1]),
    .rd_data (read_data[63:0]),
    .wr_en   (write_valid[0]),
    .wr_addr (write_row[6:0]),
    .wr_data (write_record[63:0]),
    .wr_mask ({64{1'b1}})
  );

  sram_128x64 u_even_high (
    .clk     (clk),
    .rd_en   (read_issue & ~head[0]),
    .rd_addr (head[7:1]),
    .rd_data (read_data[127:64]),
    .wr_en   (write_valid[0]),
    .wr_addr (write_row[6:0]),
    .wr_data ({48'd0, write_record[79:64]}),
    .wr_mask ({64{1'b1}})
  );

  sram_128x64 u_odd_low (
    .clk     (clk),
    .rd_en   (read_issue & head[0]),
    .rd_addr (head[7:1]),
    .rd_data (read_data[191:128]),
    .wr_en   (write_valid[1]),
    .wr_addr (write_row[13:7]),
    .wr_data (write_record[143:80]),
    .wr_mask ({64{1'b1}})
  );

  sram_128x64 u_odd_high (
    .clk     (clk),
    .rd_en   (read_issue & head[0]),
    .rd_addr (head[7:1]),
    .rd_data (read_data[255:192]),
    .wr_en   (write_valid[1]),
    .wr_addr (write_row[13:7]),
    .wr_data ({48'd0, write_record[159:144]}),
    .wr_mask ({64{1'b1}})
  );

  // ------------------------------------------------------------------------
  // Read side
  // ------------------------------------------------------------------------

  // Only rows written at an earlier edge are read, so a read never meets a
  // write to its own row.
  reg  [8:0]  readable;
  reg         in_flight;
  reg         in_flight_odd;
  reg  [1:0]  out_count;
  wire [79:0] arriving;

  assign read_issue = (readable != 9'd0) & ({1'b0, out_count} + {2'b00, in_flight} < 3'd3);
  assign arriving   = in_flight_odd ? {read_data[207:192], read_data[191:128]} : {read_data[79:64], read_data[63:0]};

  always @(posedge clk) begin
    if (reset) begin
      head          <= 8'd0;
      readable      <= 9'd0;
      in_flight     <= 1'b0;
      in_flight_odd <= 1'b0;
    end else begin
      head          <= head + {7'd0, read_issue};
      readable      <= readable + {8'd0, write_valid[0]} + {8'd0, write_valid[1]} - {8'd0, read_issue};
      in_flight     <= read_issue;
      in_flight_odd <= head[0];
    end
  end

  // ------------------------------------------------------------------------
  // Output register and skid
  // ------------------------------------------------------------------------

  reg  [239:0] out_data;
  reg          out_valid;
  wire         pop;
  wire [1:0]   level;
  wire [79:0]  shifted0;
  wire [79:0]  shifted1;
  wire [1:0]   out_count_next;

  assign miss_valid     = out_valid & port_open;
  assign miss_data      = out_data[79:0];
  assign pop            = miss_valid & miss_ready;
  assign level          = out_count - {1'b0, pop};
  assign shifted0       = pop ? out_data[159:80] : out_data[79:0];
  assign shifted1       = pop ? out_data[239:160] : out_data[159:80];
  assign out_count_next = level + {1'b0, in_flight};

  always @(posedge clk) begin
    out_data[79:0]    <= (in_flight & (level == 2'd0)) ? arriving : shifted0;
    out_data[159:80]  <= (in_flight & (level == 2'd1)) ? arriving : shifted1;
    out_data[239:160] <= (in_flight & (level == 2'd2)) ? arriving : out_data[239:160];
  end

  always @(posedge clk) begin
    if (reset) begin
      out_count <= 2'd0;
      out_valid <= 1'b0;
    end else begin
      out_count <= out_count_next;
      out_valid <= out_count_next != 2'd0;
    end
  end

endmodule
