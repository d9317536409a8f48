# deliberate test fault: the committed pointer stops at a dropped word
# expect: invariant "the running pass never idles on its own" failed
/^  return window_words(w);$/i\
  for k: address do\
    if k < window_words(w) & table[w].dropped[k] then\
      return k;\
    endif;\
  end;
