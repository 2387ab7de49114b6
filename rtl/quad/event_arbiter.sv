// Event arbiter slice of one lane
module event_arbiter (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [1:0]  log_enable,
  input  logic        evt_a_valid,
  output logic        evt_a_ready,
  input  logic [63:0] evt_a_data,
  input  logic        evt_b_valid,
  output logic        evt_b_ready,
  input  logic [63:0] evt_b_data,
  output logic        sram_a_enable,
  output logic        sram_a_write,
  output logic [7:0]  sram_a_address,
  output logic [63:0] sram_a_write_data,
  input  logic [63:0] sram_a_read_data,
  output logic        sram_b_enable,
  output logic        sram_b_write,
  output logic [7:0]  sram_b_address,
  output logic [63:0] sram_b_write_data,
  input  logic [63:0] sram_b_read_data,
  input  logic        access_select,
  input  logic        access_entry,
  input  logic        access_side,
  input  logic [7:0]  access_index,
  output logic        read_done,
  output logic [63:0] read_data
);

  localparam logic [15:0] LOST_LIMIT = 16'hFFFF;

  logic [1:0]       event_valid;
  logic [1:0]       event_ready;
  logic [1:0]       accept;
  logic [1:0]       written;
  logic [1:0][7:0]  write_pointer;
  logic [1:0][7:0]  write_address;
  logic [1:0][8:0]  entry_count;
  logic [1:0][15:0] lost_count;
  logic [1:0]       lost_full;
  logic [1:0]       entry_request;
  logic [1:0]       read_collision;
  logic [1:0]       read_issue;
  logic             read_waiting;
  logic [1:0]       read_stage;
  logic [1:0]       entry_return;
  logic             register_read;
  logic [31:0]      register_value;

  assign event_valid = {evt_b_valid, evt_a_valid};
  assign evt_a_ready = event_ready[0];
  assign evt_b_ready = event_ready[1];

  // Decide each SRAM port's use this cycle
  // An entry read that meets a log write waits one cycle, and ready drops for that cycle to keep it free.
  // The access fields stay put until read_done, so a waiting read still finds its side and entry there.
  always_comb begin
    for (int side = 0; side < 2; side++) begin
      accept[side] = event_valid[side] & event_ready[side];
      entry_request[side] = access_select & access_entry & (access_side == side[0]);
      read_collision[side] = entry_request[side] & accept[side];
      read_issue[side] = (entry_request[side] & ~accept[side]) | (read_waiting & (access_side == side[0]));
    end
  end

  // Address each write past the one of the cycle before, which the pointer does not count yet
  always_comb begin
    for (int side = 0; side < 2; side++) begin
      write_address[side] = write_pointer[side] + {7'd0, written[side]};
    end
  end

  // Drive the SRAM ports
  assign sram_a_enable = accept[0] | read_issue[0];
  assign sram_a_write = accept[0];
  assign sram_a_address = accept[0] ? write_address[0] : access_index;
  assign sram_a_write_data = evt_a_data;
  assign sram_b_enable = accept[1] | read_issue[1];
  assign sram_b_write = accept[1];
  assign sram_b_address = accept[1] ? write_address[1] : access_index;
  assign sram_b_write_data = evt_b_data;

  // Advance each circular log a cycle after its write
  // The pointer and the counts then change only from registers, not from the ready and valid of the lane.
  // lost_full marks a saturated lost count, so that the count's enable does not wait for a 16-bit compare.
  always_ff @(posedge clk) begin
    for (int side = 0; side < 2; side++) begin
      if (!rst_n) begin
        event_ready[side] <= 1'b0;
        written[side] <= 1'b0;
        write_pointer[side] <= '0;
        entry_count[side] <= '0;
        lost_count[side] <= '0;
        lost_full[side] <= 1'b0;
      end else begin
        event_ready[side] <= log_enable[side] & ~read_collision[side];
        written[side] <= accept[side];
        if (written[side]) begin
          write_pointer[side] <= write_pointer[side] + 8'd1;
          // Only a full log of 256 entries has bit 8 of its count set.
          if (!entry_count[side][8]) begin
            entry_count[side] <= entry_count[side] + 9'd1;
          end else if (!lost_full[side]) begin
            lost_count[side] <= lost_count[side] + 16'd1;
            lost_full[side] <= lost_count[side] == LOST_LIMIT - 16'd1;
          end
        end
      end
    end
  end

  // Track the entry read through the SRAM wrapper
  // The last stage is kept per side, so that each selects its SRAM's data straight from a register.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_waiting <= 1'b0;
      read_stage <= '0;
      entry_return <= '0;
    end else begin
      read_waiting <= |read_collision;
      read_stage <= {read_stage[0], |read_issue};
      entry_return[0] <= read_stage[1] & ~access_side;
      entry_return[1] <= read_stage[1] & access_side;
    end
  end

  // Select LOG_PTR or LOG_LOST
  always_comb begin
    if (access_index[0]) begin
      register_value = {16'd0, lost_count[access_side]};
    end else begin
      register_value = {15'd0, entry_count[access_side], write_pointer[access_side]};
    end
  end

  // Answer a register read a cycle late
  // The counts lag their writes by a cycle too, so the read still returns the state before the writes of its
  // own access cycle.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      register_read <= 1'b0;
    end else begin
      register_read <= access_select & ~access_entry;
    end
  end

  // Return the result
  // Only one access is open at a time, so at most one of the three sources is selected.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_done <= 1'b0;
    end else begin
      read_done <= register_read | (|entry_return);
    end
  end

  always_ff @(posedge clk) begin
    read_data <= ({32'd0, register_value} & {64{register_read}})
                 | (sram_a_read_data & {64{entry_return[0]}})
                 | (sram_b_read_data & {64{entry_return[1]}});
  end

endmodule
