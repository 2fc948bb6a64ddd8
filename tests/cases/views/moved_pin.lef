# Bad input of scripts/check_views.tcl: the core_clk pin of the abstract,
# moved 20 um to the left along the top edge. The check puts this stanza in
# place of the abstract's own and must then fail on core_clk alone.
  PIN core_clk
    DIRECTION INPUT ;
    USE SIGNAL ;
    PORT
      LAYER M5 ;
        RECT  128.328 161.16 128.352 161.352 ;
    END
  END core_clk
