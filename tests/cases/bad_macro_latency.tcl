# Deliberately wrong memory latencies for the clock report's failing case: 300 ps
# inside every memory puts each memory clock pin far past the flops it times.
dict set ::macro_latency fakeregfile_64x64 300.0
dict set ::macro_latency_fast fakeregfile_64x64 300.0
dict set ::macro_latency fakeram_256x64 300.0
dict set ::macro_latency_fast fakeram_256x64 300.0
dict set ::macro_latency fakeram7_2048x39 300.0
dict set ::macro_latency_fast fakeram7_2048x39 300.0
set ::macro_latency_source {a bad case of tests/cases}
