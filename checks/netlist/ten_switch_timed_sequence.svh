int chans[$] = '{90, 91, 92, 93, 94, 95};
int rounds = 10;
real step_offsets[4] = '{0.0, 0.37, 0.53, 0.61};
bit step_targets[4] = '{1, 0, 0, 1};
void'($value$plusargs("switch_rounds=%d", rounds));
power_up();
reopen(chans);
rx_active = chans;
tx_active = chans;
rx_load = 90;
tx_load = 90;
burst_max = 3;
feed_chans = chans;
cycles(400);

// the same rounds as the untimed check; the bench's switch task is not used, because its probe counts
// every bit change of hwy_tx_chan as a core_clk edge and changes hwy_tx_req_chan every 0.2 ns, which
// delayed outputs and the input timing checks both reject
for (int round = 0; round < rounds; round++) begin
  real offset = period_e1 * round / rounds;
  real back = round % 2 == 0 ? 0.3 + 1.2 * round : 12.5 + 2.0 * round;
  for (int index = 0; index < 4; index++) begin
    bit target = step_targets[index];
    real start = offset + step_offsets[index];
    real back_after = index % 2 == 1 ? back : -1.0;
    bit final_rate = back_after >= 0 ? !target : target;
    real final_period = final_rate ? period_t1 : period_e1;
    int waited = 0;
    step($sformatf("switch to %0d offset %0.2f back %0.2f", target, start, back_after));
    hold_traffic();
    cycles(10);

    // a disabled channel is requested in every cycle of the switch; the inputs change at a falling
    // source edge, as the bench drives them, so that they keep the ports' input timing
    @(negedge core_view);
    switching = 1;
    hwy_rx_valid = 0;
    hwy_tx_req = 1;
    hwy_tx_req_chan = 8'd128;

    #(10 * period_t1);
    @(posedge clk_e1);
    #(start);
    rate_sel = target;
    if (back_after >= 0) begin
      #(back_after);
      rate_sel = !target;
    end

    // settled once six periods in a row at the mux output are of the final source
    #(120.0);
    while (!(ten_switch_top.source == final_rate && ten_switch_top.candidate == final_rate
             && ten_switch_top.candidate_count >= 6) && waited < 2000) begin
      #1;
      waited++;
    end
    if (waited >= 2000)
      fail($sformatf("core_clk did not settle on %s after a rate switch", final_rate ? "clk_t1" : "clk_e1"));

    @(negedge final_rate ? clk_t1 : clk_e1);
    hwy_tx_req = 0;
    #(10 * final_period);
    @(negedge final_rate ? clk_t1 : clk_e1);
    rate_now = final_rate;
    #(0.5);
    switching = 0;
    switches_done++;
    step("switch done");

    foreach (chans[i])
      quiet[chans[i]] = 0;
    cycles(80);
  end
end

cycles(250);
drain();
board.final_check(1);
