// Handoff queue to tracking

module handoff_if (
  input  logic             clk_core,
  input  logic             core_rst_n,
  input  logic             core_link_rst_n,
  input  logic             core_open,
  input  logic             core_clear,
  input  logic [3:0]       detection,
  input  logic [3:0][63:0] detection_word,
  output logic [3:0]       waiting,

  input  logic             clk_trk,
  input  logic             trk_rst_n,
  input  logic             trk_link_rst_n,
  input  logic             trk_open,
  input  logic             trk_clear,
  output logic             handoff_valid,
  output logic [63:0]      handoff_data,
  input  logic             handoff_ready
);

  logic [3:0][3:0]  older;
  logic [3:0]       eligible;
  logic [1:0]       pick;
  logic             push;
  logic [3:0][63:0] entry;
  logic [2:0]       write_binary;
  logic [2:0]       write_gray;
  logic [2:0]       write_next;
  logic [2:0]       read_sync;
  logic             full;

  logic [2:0]       read_binary;
  logic [2:0]       read_gray;
  logic [2:0]       read_next;
  logic [2:0]       write_sync;
  logic [2:0]       fetch_binary;
  logic [2:0]       fetch_gray;
  logic [2:0]       fetch_next;
  logic             empty;
  logic             take;
  logic             release_word;

  // age order of the waiting words
  // older[a][b] is set when the word of channel a was detected before that
  // of channel b. Same-cycle detections are ordered by channel.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      older <= '0;
    end else begin
      for (int a = 0; a < 4; a++) begin
        for (int b = 0; b < 4; b++) begin
          if (detection[a] && detection[b]) begin
            older[a][b] <= (a < b);
          end else if (detection[b]) begin
            older[a][b] <= (a != b);
          end else if (detection[a]) begin
            older[a][b] <= 1'b0;
          end
        end
      end
    end
  end

  // pick the oldest waiting word
  always_comb begin
    for (int a = 0; a < 4; a++) begin
      eligible[a] = waiting[a];
      for (int b = 0; b < 4; b++) begin
        if (waiting[b] && older[b][a]) begin
          eligible[a] = 1'b0;
        end
      end
    end
    pick = 2'd0;
    for (int a = 3; a >= 0; a--) begin
      if (eligible[a]) begin
        pick = 2'(a);
      end
    end
  end

  assign push = core_open && !full && (waiting != 4'd0);

  // A second detection of a channel whose word still waits replaces it. A push in the detection cycle
  // already carries the new word, so it ends the wait.
  always_ff @(posedge clk_core or negedge core_rst_n) begin
    if (!core_rst_n) begin
      waiting <= 4'd0;
    end else begin
      for (int a = 0; a < 4; a++) begin
        if (push && (pick == 2'(a))) begin
          waiting[a] <= 1'b0;
        end else if (detection[a]) begin
          waiting[a] <= 1'b1;
        end
      end
    end
  end

  // The sweep units hold each detection word until their next detection.
  always_ff @(posedge clk_core) begin
    if (push) begin
      entry[write_binary[1:0]] <= detection_word[pick];
    end
  end

  // write pointer
  assign write_next = write_binary + 3'd1;

  always_ff @(posedge clk_core or negedge core_link_rst_n) begin
    if (!core_link_rst_n) begin
      write_binary <= 3'd0;
      write_gray <= 3'd0;
    end else if (core_clear) begin
      write_binary <= 3'd0;
      write_gray <= 3'd0;
    end else if (push) begin
      write_binary <= write_next;
      write_gray <= write_next ^ (write_next >> 1);
    end
  end

  sync_2ff #(
    .WIDTH (3)
  ) u_read_sync (
    .clk   (clk_core),
    .rst_n (core_link_rst_n),
    .d     (read_gray),
    .q     (read_sync)
  );

  assign full = (write_gray == {~read_sync[2:1], read_sync[0]});

  // write pointer in clk_trk
  sync_2ff #(
    .WIDTH (3)
  ) u_write_sync (
    .clk   (clk_trk),
    .rst_n (trk_link_rst_n),
    .d     (write_gray),
    .q     (write_sync)
  );

  // fetch pointer
  // The port register holds a copy of the head entry, and the read pointer
  // moves only when tracking takes the word, so the port is one of the four
  // entries rather than a fifth.
  assign fetch_next = fetch_binary + 3'd1;
  assign empty = (fetch_gray == write_sync);
  assign take = trk_open && !empty && (!handoff_valid || handoff_ready);
  assign release_word = handoff_valid && handoff_ready;

  always_ff @(posedge clk_trk or negedge trk_link_rst_n) begin
    if (!trk_link_rst_n) begin
      fetch_binary <= 3'd0;
      fetch_gray <= 3'd0;
    end else if (trk_clear) begin
      fetch_binary <= 3'd0;
      fetch_gray <= 3'd0;
    end else if (!trk_open) begin
      fetch_binary <= read_binary;
      fetch_gray <= read_gray;
    end else if (take) begin
      fetch_binary <= fetch_next;
      fetch_gray <= fetch_next ^ (fetch_next >> 1);
    end
  end

  // read pointer
  assign read_next = read_binary + 3'd1;

  always_ff @(posedge clk_trk or negedge trk_link_rst_n) begin
    if (!trk_link_rst_n) begin
      read_binary <= 3'd0;
      read_gray <= 3'd0;
    end else if (trk_clear) begin
      read_binary <= 3'd0;
      read_gray <= 3'd0;
    end else if (trk_open && release_word) begin
      read_binary <= read_next;
      read_gray <= read_next ^ (read_next >> 1);
    end
  end

  // output register
  // The port closes on a clk_trk edge when the core side resets, and only
  // the tracking reset itself clears it at once.
  always_ff @(posedge clk_trk or negedge trk_rst_n) begin
    if (!trk_rst_n) begin
      handoff_valid <= 1'b0;
      handoff_data <= 64'd0;
    end else if (!trk_open) begin
      handoff_valid <= 1'b0;
    end else if (take) begin
      handoff_valid <= 1'b1;
      handoff_data <= entry[fetch_binary[1:0]];
    end else if (handoff_ready) begin
      handoff_valid <= 1'b0;
    end
  end

endmodule
