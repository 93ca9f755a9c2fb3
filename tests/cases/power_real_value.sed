# a real variable with its value change, as Verilator writes one from the bench
/^\$enddefinitions/i\
$var real 64 #1 period_ns $end
0,/^#[0-9]/{
/^#[0-9]/a\
r0.941 #1
}
