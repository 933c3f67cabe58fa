// Partial map: local tag and valid bit of x1 to x31 in this cluster.
//
// Every read of a part sees the map as it was at the start of the part. We
// treat the part's writes as events in program order, where a copy receive
// sits just before its first reader and a destination at its own slot. Each
// entry takes the value of the last event that writes it. A checkpoint saves
// the map register itself, from before its part.
module tile_partial_map
  import rename_pkg::*;
(
  input  logic                                         clk,
  input  logic                                         rst_n,
  input  logic                                         test_mode,
  input  logic [2:0]                                   cluster_id,
  input  logic [SLOTS-1:0]                             write_valid,
  input  logic [SLOTS-1:0][4:0]                        write_reg,
  input  logic [SLOTS-1:0]                             write_local,
  input  logic [SLOTS-1:0][5:0]                        write_tag,
  input  logic [COPIES-1:0]                            receive_valid,
  input  logic [COPIES-1:0][4:0]                       receive_reg,
  input  logic [COPIES-1:0][2:0]                       receive_slot,
  input  logic [COPIES-1:0][5:0]                       receive_tag,
  input  logic                                         restore_valid,
  input  logic [ARCH_REGS-1:1][6:0]                    restore_map,
  input  logic [3*SLOTS+COPIES-1:0][4:0]               read_reg,
  input  logic [3*SLOTS+COPIES-1:0]                    read_required,
  output logic [3*SLOTS+COPIES-1:0][5:0]               read_tag,
  output logic [ARCH_REGS-1:1][6:0]                    current_map
);

  localparam int READS = 3 * SLOTS + COPIES;
  localparam int EVENTS = SLOTS + COPIES;

  // Entry format: [6] valid, [5:0] tag
  logic [ARCH_REGS-1:1][6:0]                  map_entry;
  logic [EVENTS-1:0]                          event_valid;
  logic [EVENTS-1:0][4:0]                     event_reg;
  logic [EVENTS-1:0][3:0]                     event_position;
  logic [EVENTS-1:0][6:0]                     event_entry;
  logic [EVENTS-1:0][EVENTS-1:0]              overwrites;
  logic [EVENTS-1:0]                          last_write;
  logic [ARCH_REGS-1:1][EVENTS-1:0]           event_hits;
  logic [ARCH_REGS-1:1]                       entry_written;
  logic [ARCH_REGS-1:1][6:0]                  written_entry;
  logic [ARCH_REGS-1:1][6:0]                  next_entry;

  // Read ports
  always_comb begin
    for (int p = 0; p < READS; p++) begin
      read_tag[p] = '0;
      for (int r = 1; r < ARCH_REGS; r++) begin
        if (read_reg[p] == 5'(r)) begin
          read_tag[p] = read_tag[p] | map_entry[r][5:0];
        end
      end
    end
  end

  // The spine sends a local read or a send only for a register held here.
  // The check waits for a second edge in functional mode, because rst_n comes
  // through a register of the top that holds its power-up or scan value
  // until the first.
  for (genvar p = 0; p < READS; p++) begin : g_read_check
    assert property (@(posedge clk) (!test_mode) |=> (rst_n && !test_mode && read_required[p] && read_reg[p] != 5'd0)
                     |-> map_entry[read_reg[p]][6]);
  end

  // Write events
  // Position 2s + 1 is the destination of slot s, and 2s a copy whose first
  // reader is slot s.
  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      event_valid[i] = write_valid[i];
      event_reg[i] = write_reg[i];
      event_position[i] = {3'(i), 1'b1};
      event_entry[i] = {write_local[i], write_tag[i]};
    end
    for (int j = 0; j < COPIES; j++) begin
      event_valid[SLOTS + j] = receive_valid[j];
      event_reg[SLOTS + j] = receive_reg[j];
      event_position[SLOTS + j] = {receive_slot[j], 1'b0};
      event_entry[SLOTS + j] = {1'b1, receive_tag[j]};
    end
  end

  // Later event on the same register
  always_comb begin
    for (int e = 0; e < EVENTS; e++) begin
      for (int f = 0; f < EVENTS; f++) begin
        overwrites[e][f] = (f != e) && event_reg[f] == event_reg[e] && event_position[f] > event_position[e];
      end
    end
  end

  // Last write of each register
  always_comb begin
    for (int e = 0; e < EVENTS; e++) begin
      last_write[e] = event_valid[e] && !(|(overwrites[e] & event_valid));
    end
  end

  // Entries after the part
  always_comb begin
    for (int r = 1; r < ARCH_REGS; r++) begin
      for (int e = 0; e < EVENTS; e++) begin
        event_hits[r][e] = event_reg[e] == 5'(r);
      end
      entry_written[r] = |(event_hits[r] & last_write);
      written_entry[r] = '0;
      for (int e = 0; e < EVENTS; e++) begin
        if (event_hits[r][e] && last_write[e]) begin
          written_entry[r] = written_entry[r] | event_entry[e];
        end
      end
      next_entry[r] = entry_written[r] ? written_entry[r] : map_entry[r];
    end
  end

  // Map register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int r = 1; r < ARCH_REGS; r++) begin
        map_entry[r] <= {r[2:0] == cluster_id, 6'(r / CLUSTERS)};
      end
    end else if (restore_valid) begin
      map_entry <= restore_map;
    end else begin
      map_entry <= next_entry;
    end
  end

  assign current_map = map_entry;

endmodule
