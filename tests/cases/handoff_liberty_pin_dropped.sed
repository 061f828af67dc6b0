/^    pin("tdo") {$/,/^    }$/d
