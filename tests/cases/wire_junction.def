VERSION 5.8 ;
DESIGN wire_junction ;
UNITS DISTANCE MICRONS 1000 ;
NETS 1 ;
    - net6211 ( rebuffer6211 X ) ( _30630_ A ) ( _30448_ A ) ( _30433_ B ) ( _30654_ A ) ( _30673_ A ) ( _30423_ A )
      ( _30480_ A ) ( _30669_ A ) + USE SIGNAL
      + ROUTED Metal2 ( 992160 197820 ) RECT ( -100 45 100 565 ) 
      NEW Metal3 ( 978240 197820 ) ( 992160 * )
      NEW Metal3 ( 974400 197820 ) ( 978240 * )
      NEW Metal3 ( 966720 197820 ) ( 974400 * )
      NEW Metal2 ( 978240 197820 ) ( * 198660 )
      NEW Metal2 ( 974400 197820 ) ( * 198660 )
      NEW Metal2 ( 966720 194460 ) ( * 197820 )
      NEW Metal2 ( 966720 191100 ) ( * 194460 )
      NEW Metal2 ( 964800 191100 ) ( * 194460 )
      NEW Metal2 ( 964800 186900 ) ( * 191100 )
      NEW Metal2 ( 964800 191100 ) ( 966720 * )
      NEW Metal2 ( 964320 191100 ) ( 964800 * )
      NEW Metal1 ( 963840 191100 ) ( 964320 * )
      NEW Metal2 ( 992160 197820 ) Via2_YX
      NEW Metal2 ( 978240 197820 ) Via2_YX
      NEW Metal2 ( 974400 197820 ) Via2_YX
      NEW Metal2 ( 966720 197820 ) Via2_YX
      NEW Metal1 ( 978240 198660 ) Via1_YY
      NEW Metal1 ( 974400 198660 ) Via1_YY
      NEW Metal1 ( 992160 197820 ) Via1_XY
      NEW Metal1 ( 966720 194460 ) Via1_YY
      NEW Metal1 ( 964800 194460 ) Via1_YY
      NEW Metal1 ( 966720 191100 ) Via1_YY
      NEW Metal1 ( 964800 191100 ) Via1_YY
      NEW Metal1 ( 964320 191100 ) Via1_XY
      NEW Metal1 ( 964800 186900 ) Via1_YY ;
END NETS
END DESIGN
