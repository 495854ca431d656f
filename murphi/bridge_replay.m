-- Bridge transmit replay, cycle by cycle, with one I/O register each way
-- One rule is one CLKOUT edge. The FT232H samples the pins and TXE# as they were before the
-- edge, the bridge state and output registers take the values computed in the cycle before,
-- and the FT232H then picks its next TXE# level.

const
  BYTES: 6;         -- bytes to send
  WINDOW: 8;        -- transmit window
  MIN_HIGH: 2;      -- edges TXE# stays high once raised

type
  count_t: 0..BYTES;
  run_t: 0..MIN_HIGH;

var
  fill: count_t;          -- bytes handed over by the crossing
  send: count_t;
  retire: count_t;
  sent0: boolean;         -- a byte driven last cycle
  sent1: boolean;         -- a byte driven the cycle before
  cancel0: boolean;
  cancel1: boolean;
  txe_q: boolean;         -- registered TXE#, true is high
  pin_wr_n: boolean;
  pin_data: count_t;
  txe: boolean;           -- TXE# level for the next edge
  high_run: run_t;        -- edges TXE# has been high in this run
  taken: count_t;         -- bytes the FT232H has accepted
  order_error: boolean;

startstate
begin
  fill := 0; send := 0; retire := 0;
  sent0 := false; sent1 := false; cancel0 := false; cancel1 := false;
  txe_q := false; pin_wr_n := true; pin_data := 0;
  txe := false; high_run := 0; taken := 0; order_error := false;
end;

ruleset next_txe: boolean; arrive: boolean do
  rule "edge"
    -- TXE# may fall only after MIN_HIGH edges high
    !(txe & !next_txe & high_run + 1 < MIN_HIGH)
    & !(arrive & (fill = BYTES | fill - retire = WINDOW))
  ==>
  var
    judge_taken: boolean;
    judge_refused: boolean;
    emit: boolean;
  begin
    -- FT232H at this edge
    if !pin_wr_n & !txe then
      assert pin_data = taken "byte taken out of order or twice";
      taken := taken + 1;
    endif;

    -- bridge logic of the cycle that ends here
    judge_taken := sent1 & !cancel1 & !txe_q;
    judge_refused := sent1 & !cancel1 & txe_q;
    emit := send != fill & !txe_q;
    if sent1 & cancel1 & !txe_q then order_error := true; endif;

    pin_wr_n := !emit;
    pin_data := send;
    if judge_taken then retire := retire + 1; endif;
    if judge_refused then
      send := retire;
    elsif emit then
      send := send + 1;
    endif;
    sent1 := sent0;
    sent0 := emit;
    cancel1 := cancel0 | judge_refused;
    cancel0 := false;
    if arrive then fill := fill + 1; endif;

    -- input register and the next TXE# level
    txe_q := txe;
    if txe then
      if high_run < MIN_HIGH then high_run := high_run + 1; endif;
    endif;
    if !next_txe then high_run := 0; endif;
    txe := next_txe;
  end;
endruleset;

invariant "retired bytes were taken"
  retire <= taken;

invariant "at most three bytes in flight"
  taken <= retire + 3;

invariant "no order error with legal TXE#"
  !order_error;

invariant "send pointer inside the window"
  retire <= send & send <= fill;

liveness "every byte is delivered"
  taken = BYTES;
