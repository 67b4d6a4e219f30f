// Read crossbar. When NUM_BANKS is a multiple of 4, bank b always goes to lane b mod 4, so
// every bank read bit drives one gate of its own lane's AND-OR, and the lanes are registered
// in the SRAM's cycle as before. A transfer's slots come from consecutive banks, so slot s of
// a channel sits in lane (b0 + s) mod 4 and the rotation back to slot order is done after the
// lane register. Other bank counts keep the general gather, where any bank can reach any lane.
module read_xbar #(
  parameter int NUM_BANKS = 16
) (
  input  logic                          clk,
  input  logic [NUM_BANKS-1:0][127:0]   bank_rdata,
  input  logic [3:0][NUM_BANKS-1:0]     lane_select,
  input  logic [2:0][3:0]               lane_first,
  output logic [255:0]                  fill_data_io,
  output logic [255:0]                  fill_data_cache,
  output logic [511:0]                  fill_data_mem
);

  logic [2:0][3:0]   first_q;
  logic [2:0][3:0]   first_qq;
  logic [3:0][127:0] lane_data;
  logic [3:0][127:0] lane_q;

  always_ff @(posedge clk) begin
    first_q <= lane_first;
  end

  // SRAM cycle: the lanes registered, as gathered below
  always_ff @(posedge clk) begin
    lane_q <= lane_data;
    first_qq <= first_q;
  end

  generate
    if (NUM_BANKS % 4 == 0) begin : by_class

      // grant cycle: each bank's select in its own lane
      logic [NUM_BANKS-1:0] select_q;

      always_ff @(posedge clk) begin
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          select_q[bank] <= lane_select[bank % 4][bank];
        end
      end

      // SRAM cycle: each lane gathers the banks of its class
      always_comb begin
        lane_data = '0;
        for (int bank = 0; bank < NUM_BANKS; bank++) begin
          lane_data[bank % 4] = lane_data[bank % 4] | (bank_rdata[bank] & {128{select_q[bank]}});
        end
      end

      // fill cycle: slot j of a channel from lane (first + j) mod 4
      always_comb begin
        fill_data_io = '0;
        fill_data_cache = '0;
        fill_data_mem = '0;
        for (int lane = 0; lane < 4; lane++) begin
          for (int slot = 0; slot < 4; slot++) begin
            if (slot < 2) begin
              fill_data_io[slot*128 +: 128] = fill_data_io[slot*128 +: 128] | (lane_q[(lane+slot)%4] & {128{first_qq[0][lane]}});
              fill_data_cache[slot*128 +: 128] = fill_data_cache[slot*128 +: 128] | (lane_q[(lane+slot)%4] & {128{first_qq[1][lane]}});
            end
            fill_data_mem[slot*128 +: 128] = fill_data_mem[slot*128 +: 128] | (lane_q[(lane+slot)%4] & {128{first_qq[2][lane]}});
          end
        end
      end

    end else begin : by_count

      // grant cycle: one-hot selects
      logic [3:0][NUM_BANKS-1:0] select_q;

      always_ff @(posedge clk) begin
        select_q <= lane_select;
      end

      // SRAM cycle: AND-OR gather, one bank per lane
      always_comb begin
        lane_data = '0;
        for (int lane = 0; lane < 4; lane++) begin
          for (int bank = 0; bank < NUM_BANKS; bank++) begin
            lane_data[lane] = lane_data[lane] | (bank_rdata[bank] & {128{select_q[lane][bank]}});
          end
        end
      end

      // fill cycle: slot j of a channel comes from its first lane plus j
      always_comb begin
        fill_data_io = '0;
        fill_data_cache = '0;
        fill_data_mem = '0;
        for (int lane = 0; lane < 4; lane++) begin
          for (int slot = 0; slot < 4; slot++) begin
            if (lane + slot < 4) begin
              if (slot < 2) begin
                fill_data_io[slot*128 +: 128] = fill_data_io[slot*128 +: 128] | (lane_q[lane+slot] & {128{first_qq[0][lane]}});
                fill_data_cache[slot*128 +: 128] = fill_data_cache[slot*128 +: 128] | (lane_q[lane+slot] & {128{first_qq[1][lane]}});
              end
              fill_data_mem[slot*128 +: 128] = fill_data_mem[slot*128 +: 128] | (lane_q[lane+slot] & {128{first_qq[2][lane]}});
            end
          end
        end
      end

    end
  endgenerate

endmodule
