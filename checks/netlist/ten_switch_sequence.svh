int chans[$] = '{90, 91, 92, 93, 94, 95};
int rounds = 10;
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

// each round switches both ways and changes back once from each side, either
// within one source period or while the switch is still under way
for (int round = 0; round < rounds; round++) begin
  real offset = period_e1 * round / rounds;
  real back = round % 2 == 0 ? 0.3 + 1.2 * round : 12.5 + 2.0 * round;
  switch_rate(1, offset, -1.0);
  foreach (chans[i])
    quiet[chans[i]] = 0;
  cycles(80);
  switch_rate(0, offset + 0.37, back);
  foreach (chans[i])
    quiet[chans[i]] = 0;
  cycles(80);
  switch_rate(0, offset + 0.53, -1.0);
  foreach (chans[i])
    quiet[chans[i]] = 0;
  cycles(80);
  switch_rate(1, offset + 0.61, back);
  foreach (chans[i])
    quiet[chans[i]] = 0;
  cycles(80);
end

cycles(250);
drain();
board.final_check(1);
