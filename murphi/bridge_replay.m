-- Bridge transmit replay, one byte in flight, cycle by cycle
--
-- One rule is one CLKOUT edge. The FT232H samples the pins and TXE# as they were before the
-- edge, the bridge's output registers take what it computed in the cycle that ends there, and
-- the FT232H then picks its next TXE# level, high or low at any edge. Reads, the bus turnaround
-- and SIWU# are left out. The bridge may instead decline to drive in any cycle, which covers a
-- read burst, and the crossing hands over bytes at any pace. Bytes are their sequence numbers.

const
  BYTES: 11;        -- bytes to send
  WINDOW: 2;        -- bytes held by the bridge

type
  count_t: 0..BYTES;

var
  fill: count_t;          -- bytes handed over by the crossing
  retire: count_t;
  sent0: boolean;         -- a byte driven last cycle
  sent1: boolean;         -- a byte driven the cycle before
  txe_q: boolean;         -- registered TXE#, true is high
  pin_wr_n: boolean;
  pin_data: count_t;
  txe: boolean;           -- TXE# level for the next edge
  taken: count_t;         -- bytes the FT232H has accepted

startstate
begin
  fill := 0; retire := 0;
  sent0 := false; sent1 := false;
  txe_q := false; pin_wr_n := true; undefine pin_data;
  txe := false; taken := 0;
end;

ruleset next_txe: boolean; arrive: boolean; hold: boolean do
  rule "edge"
    !(arrive & (fill = BYTES | fill - retire = WINDOW))
  ==>
  var
    accepted: boolean;
    next_byte: 0..BYTES + 1;
    emit: boolean;
  begin
    -- FT232H at this edge
    if !pin_wr_n & !txe then
      assert pin_data = taken "byte taken out of order or twice";
      taken := taken + 1;
    endif;

    -- bridge logic of the cycle that ends here
    accepted := sent1 & !txe_q;
    next_byte := retire;
    if accepted then next_byte := retire + 1; endif;
    emit := !sent0 & !txe_q & !hold & next_byte < fill;

    pin_wr_n := !emit;
    if emit then pin_data := next_byte; else undefine pin_data; endif;
    if accepted then retire := retire + 1; endif;
    sent1 := sent0;
    sent0 := emit;
    if arrive then fill := fill + 1; endif;

    -- input register and the next TXE# level
    txe_q := txe;
    txe := next_txe;
  end;
endruleset;

invariant "retired bytes were taken"
  retire <= taken;

invariant "one byte in flight"
  taken <= retire + 1;

invariant "nothing taken beyond a pending judgement"
  (sent0 | sent1) | taken = retire;

invariant "retire pointer inside the window"
  retire <= fill;

liveness "every byte can still be delivered"
  taken = BYTES;
