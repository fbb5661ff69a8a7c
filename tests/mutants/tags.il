module \tag_stuck_high
  wire input 1 \value
  wire \changed
  cell $not $invert
    parameter \A_SIGNED 0
    parameter \A_WIDTH 1
    parameter \Y_WIDTH 1
    connect \A \value
    connect \Y \changed
  end
  cell $overwrite_tag $mark
    parameter \TAG "mutant"
    parameter \WIDTH 1
    connect \A \value
    connect \SET \changed
    connect \CLR 1'0
  end
end

module \tag_stuck_low
  wire input 1 \value
  cell $overwrite_tag $mark
    parameter \TAG "mutant"
    parameter \WIDTH 1
    connect \A \value
    connect \SET \value
    connect \CLR 1'0
  end
end

module \tag_check
  wire input 1 \watched
  wire \tagged
  wire \clean
  cell $get_tag $read
    parameter \TAG "mutant"
    parameter \WIDTH 1
    connect \A \watched
    connect \Y \tagged
  end
  cell $not $invert
    parameter \A_SIGNED 0
    parameter \A_WIDTH 1
    parameter \Y_WIDTH 1
    connect \A \tagged
    connect \Y \clean
  end
  cell $assert $never
    connect \A \clean
    connect \EN 1'1
  end
end
