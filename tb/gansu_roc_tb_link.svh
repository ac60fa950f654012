  // receive link driver
  localparam int LINK_SIZE = 65536;
  localparam int SEGMENTS = 256;

  logic [63:0] link_entries [0:LINK_SIZE-1];
  int segment_entry [0:SEGMENTS-1];
  int segment_count = 0;
  bit link_noise = 1'b1;
  bit capture_marker = 1'b0;
  bit capture_last = 1'b0;
  longint last_capture_rx = 0;
  longint reset_end_cycle = 0;
  longint segment_first_cycle = 0;
  longint segment_last_cycle = 0;
  int segment_words = 0;
  real marker_capture_ns [$];
  int frames_done = 0;

  task automatic load_link(input string run);
    for (int i = 0; i < LINK_SIZE; i++) link_entries[i] = {4'hF, 60'h0};
    for (int i = 0; i < SEGMENTS; i++) segment_entry[i] = 0;
    $readmemh({"tests/cases/", run, "/link.hex"}, link_entries);
    segment_count = 0;
    for (int i = 0; i < LINK_SIZE && link_entries[i][63:60] != 4'hF; i++) begin
      if (link_entries[i][63:60] == 4'h4 && segment_count < SEGMENTS) begin
        segment_entry[segment_count] = i;
        segment_count++;
      end
    end
    if (segment_count == 0) fail($sformatf("tests/cases/%s/link.hex holds no segment", run));
  endtask

  // a beat is driven 2 ns after a rising edge and captured on the next one
  task automatic rx_step();
    @(posedge rx_clk);
    if (capture_marker) marker_capture_ns.push_back($realtime);
    if (capture_last) last_capture_rx = rx_cycle;
    capture_marker = 1'b0;
    capture_last = 1'b0;
    #(2.0);
  endtask

  task automatic link_idle(input int cycles);
    repeat (cycles) begin
      rx_step();
      rx_valid = 1'b0;
      rx_first = link_noise ? 1'($urandom) : 1'b0;
      rx_data = link_noise ? 16'($urandom) : 16'h0000;
    end
  endtask

  task automatic link_beat(input logic first, input logic [15:0] data);
    rx_step();
    rx_valid = 1'b1;
    rx_first = first;
    rx_data = data;
    capture_last = 1'b1;
  endtask

  task automatic link_word(input logic [31:0] word, input int between);
    link_beat(1'b1, word[31:16]);
    link_idle(between);
    link_beat(1'b0, word[15:0]);
    capture_marker = word[7:0] == 8'h00;
    segment_words++;
  endtask

  // a segment waits for the frames, core cycles and idle link cycles that its header asks for
  task automatic play_segment(input int number);
    int index;
    logic [63:0] entry;
    bit more;
    if (number >= segment_count) begin
      fail($sformatf("link segment %0d is missing", number));
      return;
    end
    index = segment_entry[number];
    entry = link_entries[index];
    while (frames_done < int'(entry[15:0])) @(posedge clk);
    while (core_cycle < reset_end_cycle + longint'(entry[31:16])) @(posedge clk);
    while (rx_cycle < last_capture_rx + longint'(entry[47:32])) @(posedge rx_clk);
    segment_first_cycle = core_cycle;
    segment_words = 0;
    index++;
    more = 1'b1;
    while (more && index < LINK_SIZE) begin
      entry = link_entries[index];
      index++;
      case (entry[63:60])
        4'h0: begin
          link_idle(int'(entry[47:32]));
          link_word(entry[31:0], int'(entry[59:48]));
        end
        4'h1: begin
          link_idle(int'(entry[47:32]));
          link_beat(1'b1, entry[31:16]);
        end
        4'h2: begin
          link_idle(int'(entry[47:32]));
          link_beat(1'b0, entry[15:0]);
        end
        4'h3: link_idle(int'(entry[31:0]));
        default: more = 1'b0;
      endcase
    end
    link_idle(1);
    segment_last_cycle = core_cycle;
  endtask
