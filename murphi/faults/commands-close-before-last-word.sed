# deliberate test fault: CLOSE leaves while the window's last word is still on its way
# expect: CLOSE count differs from the slice count
s/^    top_window\[w\] = T_GAP_END & ingress = 0 & /    top_window[w] = T_GAP_END \& /
