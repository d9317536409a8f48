# deliberate test fault: a read below the final end no longer stalls after CLOSE
# expect: pass read a word that its window did not commit
s/^  return i < window_words(w) & i >= committed(w);$/  return false;/
