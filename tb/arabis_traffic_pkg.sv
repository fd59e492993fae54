// FFT output for the testbench: probes, ranging bursts and noise
package arabis_traffic_pkg;

  import arabis_model_pkg::*;

  localparam int SIGNAL_CLEAN         = 0;
  localparam int SIGNAL_FULL_SCALE    = 1;
  localparam int SIGNAL_IMPULSE       = 2;
  localparam int SIGNAL_SILENT        = 3;
  localparam int SIGNAL_SINGLE        = 4;
  localparam int SIGNAL_REVERSED_TAIL = 5;
  localparam int SIGNAL_PAIR          = 6;

  localparam real TWO_PI = 2.0 * 3.141592653589793;

  typedef struct {
    int  channel;
    int  first;          // first subcarrier
    int  count;          // number of subcarriers
    int  first_symbol;
    int  last_symbol;
    int  kind;
    real amplitude;
    real delay;          // timing units (1/8 sample) in the first symbol
    real delay_step;     // added per symbol
    real phase;          // radians
    real echo;           // second path 40 samples later, relative amplitude
  } emission_t;

  // xorshift32, so that the traffic never depends on the simulator's seed
  class random_source;
    bit [31:0] state;

    function new(bit [31:0] seed);
      state = (seed == 0) ? 32'h1234_5678 : seed;
    endfunction

    function bit [31:0] next();
      state ^= state << 13;
      state ^= state >> 17;
      state ^= state << 5;
      return state;
    endfunction

    function real uniform();
      return real'(next()) / 4294967296.0;
    endfunction

    // unit variance, from four uniforms
    function real normal();
      real sum = 0.0;
      for (int n = 0; n < 4; n++) sum += uniform();
      return (sum - 2.0) * 1.7320508;
    endfunction
  endclass


  class traffic;
    random_source random;
    bit           pilot [4096];
    int           channel_size [7];
    int           channel_order [$];
    real          noise;
    emission_t    emissions [$];

    function new(bit [31:0] seed);
      random = new(seed);
      pilot_sequence(pilot);
      foreach (channel_size[c]) channel_size[c] = 0;
      noise = 100.0;
    endfunction

    function void channel(int number, int subcarriers);
      channel_size[number] = subcarriers;
      channel_order.push_back(number);
    endfunction

    function void clear();
      emissions.delete();
    endfunction

    // A modem burst in units of 16 subcarriers, as in a descriptor
    function void burst(int channel, int first, int length, int first_symbol, int last_symbol,
                        real amplitude, real delay, real phase = 0.0, real echo = 0.0,
                        int kind = SIGNAL_CLEAN, real delay_step = 0.0);
      emission_t emission;
      emission.channel = channel;
      emission.first = 16 * first;
      emission.count = 16 * length;
      emission.first_symbol = first_symbol;
      emission.last_symbol = last_symbol;
      emission.kind = kind;
      emission.amplitude = amplitude;
      emission.delay = delay;
      emission.delay_step = delay_step;
      emission.phase = phase;
      emission.echo = echo;
      emissions.push_back(emission);
    endfunction

    function void sample(int channel, int symbol, int k, output logic [15:0] i_value, output logic [15:0] q_value);
      real i_sum = noise * random.normal();
      real q_sum = noise * random.normal();
      longint i_part, q_part;
      foreach (emissions[n]) begin
        emission_t e = emissions[n];
        real delay, angle, scale;
        if (e.channel != channel || symbol < e.first_symbol || symbol > e.last_symbol) continue;
        if (k < e.first || k >= e.first + e.count) continue;
        case (e.kind)
          SIGNAL_SILENT: begin
            i_value = '0;
            q_value = '0;
            return;
          end
          // one nonzero subcarrier and no noise, so the correlation is zero and the power is not
          SIGNAL_SINGLE: begin
            i_part = (k == e.first) ? longint'(e.amplitude) : 0;
            i_value = 16'(pilot[k] ? -i_part : i_part);
            q_value = '0;
            return;
          end
          // (256, 0) and then amplitude at phase, rounded, with no noise, so the slot's
          // correlation is exactly that second value
          SIGNAL_PAIR: begin
            if (k == e.first) begin
              i_part = 256;
              q_part = 0;
            end else if (k == e.first + 1) begin
              i_part = longint'(e.amplitude * $cos(e.phase));
              q_part = longint'(e.amplitude * $sin(e.phase));
            end else begin
              i_part = 0;
              q_part = 0;
            end
            i_value = 16'(pilot[k] ? -i_part : i_part);
            q_value = 16'(pilot[k] ? -q_part : q_part);
            return;
          end
          SIGNAL_FULL_SCALE: begin
            // despreads to +32767 on I, and to -32768 or +32767 on Q
            i_value = pilot[k] ? 16'h8000 : 16'h7FFF;
            q_value = 16'h8000;
            return;
          end
          SIGNAL_IMPULSE: begin
            i_sum += e.amplitude * (2.0 * random.uniform() - 1.0);
            q_sum += e.amplitude * (2.0 * random.uniform() - 1.0);
          end
          default: begin
            // The last three subcarriers of a reversed tail come at four times the
            // amplitude in opposite phase, which cancels most of the burst's sum.
            scale = (e.kind == SIGNAL_REVERSED_TAIL && k >= e.first + e.count - 3) ? -4.0 : 1.0;
            delay = e.delay + e.delay_step * (symbol - e.first_symbol);
            angle = e.phase + TWO_PI * (-2.0 * delay) * k / 65536.0;
            i_sum += scale * e.amplitude * $cos(angle);
            q_sum += scale * e.amplitude * $sin(angle);
            if (e.echo != 0.0) begin
              angle = e.phase + 1.0 + TWO_PI * (-2.0 * (delay + 320.0)) * k / 65536.0;
              i_sum += e.echo * e.amplitude * $cos(angle);
              q_sum += e.echo * e.amplitude * $sin(angle);
            end
          end
        endcase
      end
      i_part = sat16(longint'(i_sum));
      q_part = sat16(longint'(q_sum));
      if (pilot[k]) begin
        i_part = sat16(-i_part);
        q_part = sat16(-q_part);
      end
      i_value = 16'(i_part);
      q_value = 16'(q_part);
    endfunction

    // One run of groups: a symbol of one channel
    function void run(int channel, int symbol, bit map_start, ref group_t groups [$]);
      for (int index = 0; index < channel_size[channel]; index += 4) begin
        group_t group;
        group.index = 12'(index);
        group.channel = 3'(channel);
        group.symbol = 8'(symbol);
        group.map_start = map_start && (index == 0);
        for (int lane = 0; lane < 4; lane++)
          sample(channel, symbol, index + lane, group.i[16*lane +: 16], group.q[16*lane +: 16]);
        groups.push_back(group);
      end
    endfunction

    // Symbols first_symbol to last_symbol of a MAP, channels in the set order
    function void symbols(int first_symbol, int last_symbol, ref group_t groups [$]);
      for (int symbol = first_symbol; symbol <= last_symbol; symbol++)
        foreach (channel_order[n])
          run(channel_order[n], symbol, symbol == 0 && n == 0, groups);
    endfunction
  endclass

endpackage
