// SPI master of the register port, mode 0 at 10 MHz

module spi_master (
  output logic sclk,
  output logic cs_n,
  output logic mosi,
  input  wire  miso
);

  // The testbench pulls MISO weakly to this value and flips it at every
  // probe. A pin that follows the pull is undriven, one that keeps its value
  // is driven by the pad.
  logic pull;

  real      half_ns;
  real      core_period_ns;
  bit       watch;
  bit       check_miso;
  bit       late_seen;
  semaphore port;
  int       errors;
  int       checks;

  logic [31:0] tx_words [0:511];
  logic [31:0] rx_words [0:511];
  logic [7:0]  command_in;

  // Request to the serving process. Callers hold the port while they fill
  // tx_words and read rx_words.
  bit         pending;
  bit         request_read;
  logic [6:0] request_address;
  int         request_words;
  int         request_cut;

  initial begin
    sclk = 1'b0;
    cs_n = 1'b1;
    mosi = 1'b0;
    pull = 1'b1;
    half_ns = 50.0;
    core_period_ns = 8.474;
    watch = 1'b0;
    check_miso = 1'b1;
    late_seen = 1'b0;
    port = new(1);
    errors = 0;
    checks = 0;
    pending = 1'b0;
    request_read = 1'b0;
    request_address = 7'h0;
    request_words = 0;
    request_cut = 0;
    command_in = 8'h0;
  end

  task automatic fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR %0.3f us spi: %s", $realtime / 1000.0, message);
  endtask

  task automatic probe(output bit driven, output bit value);
    bit low;
    bit high;
    pull = 1'b0;
    #0.1;
    low = miso;
    pull = 1'b1;
    #0.1;
    high = miso;
    driven = (low == high);
    value = high;
  endtask

  // MISO must be released while cs_n is high
  task automatic check_released(input string where);
    bit driven;
    bit value;
    probe(driven, value);
    checks++;
    if (driven)
      fail($sformatf("spi_miso driven with spi_cs_n high (%s)", where));
  endtask

  // Idle monitor
  initial begin
    forever begin
      #2000;
      if (watch && port.try_get(1)) begin
        check_released("idle");
        port.put(1);
      end
    end
  end

  // One bit. After a falling edge MISO is also probed 4 core cycles later,
  // when it must already hold the value that the rising edge takes.
  task automatic shift_bit(input bit out_bit, input bit after_fall, output bit in_bit,
                           output bit driven);
    real early_ns;
    bit  early_driven;
    bit  early_value;
    early_ns = 4.0 * core_period_ns + 0.5;
    #(half_ns / 2);
    mosi = out_bit;
    if (after_fall && early_ns < half_ns - 1.0) begin
      #(early_ns - half_ns / 2);
      probe(early_driven, early_value);
      #(half_ns - early_ns - 0.4);
    end
    else begin
      early_driven = 1'b0;
      early_value = 1'b0;
      #(half_ns / 2 - 0.2);
    end
    probe(driven, in_bit);
    if (early_driven && driven && early_value != in_bit)
      late_seen = 1'b1;
    sclk = 1'b1;
    #(half_ns);
    sclk = 1'b0;
  endtask

  // Serving process
  initial begin
    bit in_bit;
    bit driven;
    bit undriven_seen;
    logic [7:0] command;
    logic [31:0] word;
    forever begin
      wait (pending);
      undriven_seen = 1'b0;
      late_seen = 1'b0;
      command = {request_read, request_address};
      cs_n = 1'b0;
      #(half_ns / 2);

      for (int i = 7; i >= 0; i--) begin
        shift_bit(command[i], i != 7, in_bit, driven);
        command_in[i] = in_bit;
        if (!driven)
          undriven_seen = 1'b1;
      end

      for (int w = 0; w < request_words; w++) begin
        word = 32'h0;
        for (int i = 31; i >= 0; i--) begin
          if (request_cut > 0 && w == request_words - 1 && (31 - i) >= request_cut)
            break;
          shift_bit(tx_words[w][i], 1'b1, in_bit, driven);
          word[i] = in_bit;
          if (!driven)
            undriven_seen = 1'b1;
        end
        rx_words[w] = word;
      end

      checks += 2;
      if (undriven_seen && check_miso)
        fail($sformatf("spi_miso not driven with spi_cs_n low (address 0x%02h)", request_address));
      if (late_seen && check_miso)
        fail($sformatf("spi_miso changed later than 4 core cycles after spi_sclk fell (address 0x%02h)",
                       request_address));

      #(half_ns);
      cs_n = 1'b1;
      #(half_ns);
      if (watch && check_miso)
        check_released("after a transaction");
      #(half_ns);
      pending = 1'b0;
    end
  end

  // With the port held by the caller
  task automatic run(input bit read, input logic [6:0] address, input int words, input int cut_bits);
    request_read = read;
    request_address = address;
    request_words = words;
    request_cut = cut_bits;
    pending = 1'b1;
    wait (!pending);
  endtask

  task automatic write(input logic [6:0] address, input logic [31:0] data);
    port.get(1);
    tx_words[0] = data;
    run(1'b0, address, 1, 0);
    port.put(1);
  endtask

  task automatic read(input logic [6:0] address, output logic [31:0] data);
    port.get(1);
    tx_words[0] = 32'h0;
    run(1'b1, address, 1, 0);
    data = rx_words[0];
    port.put(1);
  endtask

  task automatic write_cut(input logic [6:0] address, input logic [31:0] data, input int bits);
    port.get(1);
    tx_words[0] = data;
    run(1'b0, address, 1, bits);
    port.put(1);
  endtask

  // A frame to another slave on the bus: cs_n stays high through a command
  // byte and one word, and MISO must stay released at every bit
  task automatic foreign_frame(input bit read, input logic [6:0] address, input logic [31:0] data);
    logic [39:0] frame;
    port.get(1);
    frame = {read, address, data};
    for (int i = 39; i >= 0; i--) begin
      #(half_ns / 2);
      mosi = frame[i];
      #(half_ns / 2 - 0.2);
      check_released("frame to another slave");
      sclk = 1'b1;
      #(half_ns);
      sclk = 1'b0;
    end
    #(half_ns);
    check_released("after a frame to another slave");
    port.put(1);
  endtask

  // Time from cs_n falling to the rising edge of the last bit of a one-word
  // write. The first rising edge comes 1.5 half periods after cs_n, then 39 more.
  function automatic real write_length_ns();
    return 1.5 * half_ns + 39.0 * 2.0 * half_ns;
  endfunction

endmodule
