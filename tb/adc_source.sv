// Position-sensor ADC that plays recorded samples, or a sine, against adc_clk

module adc_source (
  input  wire        adc_clk,
  output logic [11:0] adc_data
);

  logic [15:0] samples [0:65535];
  int  sample_count;
  bit  armed;
  int  index;
  int  replay_length;
  realtime overrun_time;

  bit  sine;
  real sine_phase;
  real sine_step;
  real sine_amplitude;
  real sine_offset;

  initial begin
    adc_data = 12'h800;
    sample_count = 0;
    armed = 1'b0;
    index = 0;
    replay_length = 0;
    overrun_time = -1;
    sine = 1'b0;
    sine_phase = 0.0;
    sine_step = 0.0;
    sine_amplitude = 0.0;
    sine_offset = 2048.0;
  end

  // Sample 0 at the next rising edge. Past the last sample the source plays
  // the last replay_length samples again, or holds the last one if that is 0.
  task automatic arm();
    index = 0;
    replay_length = 0;
    overrun_time = -1;
    armed = 1'b1;
  endtask

  function automatic logic [11:0] sine_value();
    real value;
    value = sine_offset + sine_amplitude * $sin(2.0 * 3.14159265358979 * sine_phase);
    if (value < 0.0)
      value = 0.0;
    if (value > 4095.0)
      value = 4095.0;
    return 12'($rtoi(value + 0.5));
  endfunction

  // Wrong (inverted) value until the ADC has it valid, 30 ns after the edge
  always @(posedge adc_clk) begin
    logic [11:0] value;
    value = 12'h800;
    if (armed) begin
      if (index >= sample_count && replay_length > 0 && replay_length <= sample_count)
        index = index - replay_length;
      if (index < sample_count)
        value = samples[index][11:0];
      else begin
        value = samples[sample_count - 1][11:0];
        if (overrun_time < 0)
          overrun_time = $realtime;
      end
      index++;
    end
    else if (sine) begin
      value = sine_value();
      sine_phase = sine_phase + sine_step;
      if (sine_phase >= 1.0)
        sine_phase = sine_phase - 1.0;
    end
    adc_data = ~value;
    #30.0;
    adc_data = value;
  end

endmodule
