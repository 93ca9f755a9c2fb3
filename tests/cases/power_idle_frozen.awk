# the idle window with its first values only, held to the window's end
/^#/ { times++ }
times < 2 { print }
{ last = $0 }
END { print last }
