# a net's wire as the list of its encoding ops, in the order that the database keeps them
proc wire_ops {wire} {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set ops {}
  while 1 {
    set op [$decoder next]
    switch -- $op {
      0 { lappend ops [list path [[$decoder getLayer] getName] [$decoder getWireType]] }
      1 { lappend ops [list junction [$decoder getJunctionValue] [$decoder getWireType]] }
      2 { lappend ops [list short [$decoder getJunctionValue] [[$decoder getLayer] getName] [$decoder getWireType]] }
      4 { lappend ops [list point {*}[$decoder getPoint]] }
      5 { lappend ops [list point {*}[$decoder getPoint_ext]] }
      7 { lappend ops [list via [[$decoder getTechVia] getName]] }
      8 { lappend ops [list rect {*}[$decoder getRect]] }
      9 {
        set pin [$decoder getITerm]
        lappend ops [list iterm [[$pin getInst] getName] [[$pin getMTerm] getName]]
      }
      10 { lappend ops [list bterm [[$decoder getBTerm] getName]] }
      12 { return $ops }
      default { error "eco3: wire op $op (a block via, virtual wire or rule) is not handled" }
    }
  }
}
