// Scatter: places the channels of a snapshot on the grid through the channel map.
module ase_scatter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        test_mode,      // turns the functional assertions off

  input  logic        start,
  input  logic        buffer_in,
  input  logic        grid_in,
  output logic        done,
  output logic        busy,

  // SNAPSHOT BUFFER READ
  output logic        snapshot_read_en,
  output logic        snapshot_buffer,
  output logic [7:0]  snapshot_word,
  input  logic [31:0] snapshot_data,    // three cycles after the read

  // CHANNEL MAP, shared with the register agent
  output logic        map_access_en,
  output logic        map_write,
  output logic [7:0]  map_word,
  output logic [15:0] map_write_data,
  input  logic [15:0] map_read_data,

  input  logic        map_req,
  input  logic        map_we,
  input  logic [7:0]  map_addr,
  input  logic [15:0] map_wdata,
  output logic        map_ack,
  output logic        map_started,      // the access is at the macro or on its way back
  output logic [15:0] map_rdata,

  // GRID WRITE
  output logic        grid_write_en,
  output logic        grid,
  output logic [9:0]  grid_address,
  output logic [31:0] grid_data
);

  localparam int RETURN = 3;            // request to captured data
  localparam int DRAIN = RETURN + 3;    // request to the grid write sampled by its bank

  // CHANNEL COUNTER
  logic       reading;
  logic [7:0] channel;
  logic [DRAIN:1] pipe;

  assign busy = reading || (pipe != '0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reading <= 1'b0;
      channel <= 8'd0;
      pipe <= '0;
      done <= 1'b0;
      grid <= 1'b0;
      snapshot_buffer <= 1'b0;
    end else begin
      pipe <= {pipe[DRAIN-1:1], reading};
      done <= (pipe == DRAIN'(1) << (DRAIN - 1)) && !reading;
      if (start) begin
        reading <= 1'b1;
        channel <= 8'd0;
        grid <= grid_in;
        snapshot_buffer <= buffer_in;
      end else if (reading) begin
        channel <= channel + 8'd1;
        if (channel == 8'd191) begin
          reading <= 1'b0;
        end
      end
    end
  end

  assign snapshot_read_en = reading;
  assign snapshot_word = channel;

  // MAP ARBITRATION
  // A register access runs only between scatters. It is acknowledged in the
  // cycle its read data is captured, before a scatter can overwrite it. Until
  // it starts, the agent may withdraw the request.
  logic [RETURN:1] map_pipe;
  logic            map_start;

  assign map_start = map_req && !busy && !start && (map_pipe == '0) && !map_ack;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      map_pipe <= '0;
      map_ack <= 1'b0;
    end else begin
      map_pipe <= {map_pipe[RETURN-1:1], map_start};
      map_ack <= map_pipe[RETURN-1];
    end
  end

  assign map_started = map_start || (map_pipe != '0);
  assign map_access_en = reading || map_start;
  assign map_write = !reading && map_we;
  assign map_word = reading ? channel : map_addr;
  assign map_write_data = map_wdata;
  assign map_rdata = map_read_data;

  // PLACEMENT
  // Entry bits: [5:0] az, [9:6] el, [15] enable.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      grid_write_en <= 1'b0;
    end else begin
      grid_write_en <= pipe[RETURN] && map_read_data[15];
    end
  end

  always_ff @(posedge clk) begin
    grid_address <= map_read_data[9:0];
    grid_data <= {snapshot_data[31], snapshot_data[31:17], snapshot_data[15], snapshot_data[15:1]};
  end

  // ASSERTIONS
  always_ff @(posedge clk) begin
    if (rst_n && !test_mode) begin
      assert (!(start && busy)) else $error("scatter started while busy");
    end
  end

endmodule
