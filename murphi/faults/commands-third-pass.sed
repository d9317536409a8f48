# deliberate test fault: the arbiter keeps three passes outstanding on a carrier
# expect: PASS into a full queued slot
s/^  OUTSTANDING: 2;$/  OUTSTANDING: 3;/
