  // spi master, mode 0
  real spi_cs_rise_ns = 0.0;
  real spi_last_edge_ns = 0.0;
  real spi_gap_ns = CS_HIGH_MIN_NS;

  function automatic string register_name(input logic [6:0] address);
    case (address)
      ID: return "ID";
      CTRL: return "CTRL";
      WINDOW: return "WINDOW";
      T_JOIN: return "T_JOIN";
      E_SINGLE: return "E_SINGLE";
      FRAME_CUR: return "FRAME_CUR";
      FRAME_OUT: return "FRAME_OUT";
      STATUS: return "STATUS";
      BIST_PASS: return "BIST_PASS";
      HITS: return "HITS";
      CLUSTERS: return "CLUSTERS";
      FIFO_DROP: return "FIFO_DROP";
      LINK_ERR: return "LINK_ERR";
      SPLIT: return "SPLIT";
      QUEUE_FULL: return "QUEUE_FULL";
      STALE_FULL: return "STALE_FULL";
      MARKER_IGN: return "MARKER_IGN";
      default: return $sformatf("register 0x%02h", address);
    endcase
  endfunction

  // edges below 32 cut the transaction short
  task automatic spi_transfer(input logic read, input logic [6:0] address, input logic [15:0] value,
                              output logic [15:0] result, input int edges = 32, input real start_ns = 0.0,
                              input real cs_tail_ns = 20.0);
    logic [31:0] bits;
    bits = {read, address, 8'($urandom), read ? 16'($urandom) : value};
    result = '0;
    wait_until_ns(start_ns);
    wait_until_ns(spi_cs_rise_ns + spi_gap_ns);
    spi_mosi = bits[31];
    spi_cs_n = 1'b0;
    #(CS_TO_SCK_NS);
    for (int i = 1; i <= edges; i++) begin
      if (i >= 17) begin
        result = {result[14:0], spi_miso};
      end else if (spi_miso !== 1'b0) begin
        fail($sformatf("spi_miso is %b before edge %0d, outside the data phase", spi_miso, i));
      end
      spi_sck = 1'b1;
      spi_last_edge_ns = $realtime;
      #(2.0);
      if (i < 32) spi_mosi = bits[31 - i];
      if (i < edges) begin
        #(18.0);
        spi_sck = 1'b0;
        #(20.0);
      end
    end

    // spi_cs_n may rise before spi_sck falls
    #(cs_tail_ns - 2.0);
    spi_cs_n = 1'b1;
    spi_mosi = 1'b0;
    spi_cs_rise_ns = $realtime;
    #(20.0 - cs_tail_ns);
    spi_sck = 1'b0;
  endtask

  function automatic real spi_edge32_ns(input real start_ns);
    real begin_ns;
    begin_ns = start_ns > spi_cs_rise_ns + spi_gap_ns ? start_ns : spi_cs_rise_ns + spi_gap_ns;
    if (begin_ns < $realtime) begin_ns = $realtime;
    return begin_ns + CS_TO_SCK_NS + 31.0 * 40.0;
  endfunction

  task automatic write_register(input logic [6:0] address, input logic [15:0] value);
    logic [15:0] ignored;
    spi_transfer(1'b0, address, value, ignored);
  endtask

  task automatic read_register(input logic [6:0] address, output logic [15:0] value);
    spi_transfer(1'b1, address, 16'h0000, value);
  endtask

  task automatic expect_register(input logic [6:0] address, input logic [15:0] expected, input string what);
    logic [15:0] value;
    read_register(address, value);
    expect_equal(value, expected, $sformatf("%s, %s", what, register_name(address)));
  endtask

  // register checks from the generated files
  localparam int CHECK_SIZE = 4096;
  logic [31:0] check_entries [0:CHECK_SIZE-1];

  task automatic load_checks(input string run);
    for (int i = 0; i < CHECK_SIZE; i++) check_entries[i] = 32'hF000_0000;
    $readmemh({"tests/cases/", run, "/checks.hex"}, check_entries);
  endtask

  task automatic check_point(input int number);
    int index;
    logic [15:0] value;
    logic [31:0] entry;
    index = 0;
    while (index < CHECK_SIZE && check_entries[index] != {4'h1, 12'h000, 16'(number)}) begin
      if (check_entries[index][31:28] == 4'hF) index = CHECK_SIZE;
      else index++;
    end
    if (index >= CHECK_SIZE) begin
      fail($sformatf("checkpoint %0d is not in checks.hex", number));
      return;
    end
    index++;
    while (index < CHECK_SIZE && check_entries[index][31:28] inside {4'h0, 4'h2, 4'h3}) begin
      entry = check_entries[index];

      // a bound pair reads its register once
      if (index == 0 || check_entries[index - 1][31:28] == 4'h1 || check_entries[index - 1][22:16] != entry[22:16]) begin
        read_register(entry[22:16], value);
      end
      case (entry[31:28])
        4'h0: expect_equal(value, entry[15:0], $sformatf("checkpoint %0d, %s", number, register_name(entry[22:16])));
        4'h2: if (value > entry[15:0]) begin
          fail($sformatf("checkpoint %0d, %s: %0d above the bound %0d", number, register_name(entry[22:16]),
                         value, entry[15:0]));
        end
        default: if (value < entry[15:0]) begin
          fail($sformatf("checkpoint %0d, %s: %0d below the bound %0d", number, register_name(entry[22:16]),
                         value, entry[15:0]));
        end
      endcase
      index++;
    end
    $display("checkpoint %0d read at %0.1f ns", number, $realtime);
  endtask
