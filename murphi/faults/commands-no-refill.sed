# deliberate test fault: the queued slot is not refilled in the cycle its pass moves up
# expect: PASS into a full queued slot
/^    if !running.valid & queued.valid then$/,/^    endif;$/d
