#!/usr/bin/env perl
# Copy of the routed netlist for the netlist proof: lockup latches as buffers, cells without pins dropped
use strict;
use warnings;

my ($input, $output) = @ARGV;
die "usage: tools/equivalence_candidate.pl ROUTED.v COPY.v\n" unless defined $output;

# Statements, each up to its semicolon
open my $in, '<', $input or die "cannot read $input: $!\n";
my @statements;
my $statement = '';
while (my $line = <$in>) {
  $statement .= $line;
  if ($line =~ /;\s*$/ || $line =~ /^\s*endmodule\b/) {
    push @statements, $statement;
    $statement = '';
  }
}
push @statements, $statement if $statement ne '';
close $in;

# Latches and the pins that read their outputs, and the outputs of buffers, delay cells and inverters
my (%latch, %readers, %drives);
my $pinless = 0;
for my $index (0 .. $#statements) {
  my $text = $statements[$index];
  next unless $text =~ /^\s*(\w+)\s+(\\\S+|\S+)\s*\((.*)\)\s*;\s*$/s;
  my ($master, $name, $pins) = ($1, $2, $3);
  next if $master =~ /^(module|input|output|inout|wire|assign)$/;
  if ($pins =~ /^\s*$/) {
    $statements[$index] = '';
    $pinless++;
    next;
  }
  my @connections = $pins =~ /\.(\w+)\(\s*([^()\s]+)\s*\)/g;
  if ($master =~ /^D[HL]Lx/) {
    my %pin = @connections;
    die "latch $name has no D or Q\n" unless defined $pin{D} && defined $pin{Q};
    $latch{$pin{Q}} = { name => $name, d => $pin{D}, index => $index };
    delete $pin{Q};
    @connections = %pin;
  }
  my %pin = @connections;
  my $through = $master =~ /^(BUF|HB|INV)/ && defined $pin{Y} ? $pin{Y} : undef;
  while (my ($pin, $net) = splice @connections, 0, 2) {
    next if defined $through && $pin eq 'Y';
    push @{$readers{$net}}, defined $through && $pin eq 'A' ? "A>$through" : $pin;
  }
}
for my $text (@statements) {
  next unless $text =~ /^\s*(assign|output|inout)\s/;
  my $kind = $1;
  for my $net (keys %latch) { push @{$readers{$net}}, $kind if $text =~ /(?<![\w\\])\Q$net\E(?![\w\[])/ }
}

# Readers of a net, through buffers, delay cells and inverters, which hold and setup repair put on scan paths too
# (an INVx8 pair behind the lockup latch in the 1.6 GHz grade's first layout)
sub final_readers {
  my ($net, $depth) = @_;
  return ('deep') if $depth > 16;
  my @pins;
  for my $pin (@{$readers{$net} || []}) {
    if ($pin =~ /^A>(.+)$/) { push @pins, final_readers($1, $depth + 1) } else { push @pins, $pin }
  }
  return @pins;
}

# A latch that only scan inputs read becomes a buffer from D to Q
my ($bypassed, $kept) = (0, 0);
for my $q (sort keys %latch) {
  my $latch = $latch{$q};
  my @pins = final_readers($q, 0);
  if (!@pins || grep { $_ ne 'SI' } @pins) {
    print STDERR "latch $latch->{name} kept: its output reaches " . (join(' ', @pins) || 'nothing') . "\n";
    $kept++;
    next;
  }
  $statements[$latch->{index}] = " BUFx2_ASAP7_75t_R $latch->{name} (.A($latch->{d}),\n    .Y($q));\n";
  $bypassed++;
}

open my $out, '>', $output or die "cannot write $output: $!\n";
print $out @statements;
close $out or die "cannot write $output: $!\n";
print "candidate copy: $bypassed lockup latches as buffers, $kept latches kept, $pinless cells without pins dropped\n";
