# deliberate test fault: a read at or beyond the final end keeps stalling after CLOSE
# expect: deadlock
s/state = CAPTURING & running.next >= /state != FREE \& running.next >= /
